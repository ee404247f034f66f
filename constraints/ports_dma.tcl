# Buffer DMA and refetch ports

# Drive and load the DMA side
set dma_budget [dict get {func 4.3 shift 10.0} $sdc_mode]
set dma_inputs [get_ports -filter "direction == input" {p0_dma_* p1_dma_* p0_refetch_* p1_refetch_*}]
set dma_outputs [get_ports -filter "direction == output" {p0_dma_* p1_dma_* p0_refetch_* p1_refetch_*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $dma_inputs
set_load 0.020 $dma_outputs

# Budget the buffer DMA across the port block from the mean clock arrival
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $dma_budget $dma_inputs
set_input_delay {*}$outside -min 0.0 $dma_inputs
set_output_delay {*}$outside -max $dma_budget $dma_outputs
set_output_delay {*}$outside -min 0.0 $dma_outputs
