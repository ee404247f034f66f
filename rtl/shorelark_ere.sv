// Shorelark-ERE top

module shorelark_ere #(
  parameter int RECOVERY_SLOTS = 16,
  parameter logic [5:0] RING_NODE = 6'd5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // p0_link_rx
  input  logic        p0_link_rx_valid,
  output logic        p0_link_rx_ready,
  input  logic [63:0] p0_link_rx_data,
  input  logic        p0_link_rx_sof,
  input  logic        p0_link_rx_eof,
  input  logic [2:0]  p0_link_rx_empty,
  input  logic        p0_link_rx_err,

  // p0_dma_rx
  output logic        p0_dma_rx_valid,
  input  logic        p0_dma_rx_ready,
  output logic [63:0] p0_dma_rx_data,
  output logic        p0_dma_rx_sof,
  output logic        p0_dma_rx_eof,
  output logic [2:0]  p0_dma_rx_empty,
  output logic        p0_dma_rx_err,
  output logic [3:0]  p0_dma_rx_class,
  output logic [1:0]  p0_dma_rx_verdict,
  output logic [15:0] p0_dma_rx_rx_id,

  // p0_dma_tx
  input  logic        p0_dma_tx_valid,
  output logic        p0_dma_tx_ready,
  input  logic [63:0] p0_dma_tx_data,
  input  logic        p0_dma_tx_sof,
  input  logic        p0_dma_tx_eof,
  input  logic [2:0]  p0_dma_tx_empty,
  input  logic        p0_dma_tx_err,
  input  logic        p0_dma_tx_retx,
  input  logic [3:0]  p0_dma_tx_tag,

  // p0_link_tx
  output logic        p0_link_tx_valid,
  input  logic        p0_link_tx_ready,
  output logic [63:0] p0_link_tx_data,
  output logic        p0_link_tx_sof,
  output logic        p0_link_tx_eof,
  output logic [2:0]  p0_link_tx_empty,
  output logic        p0_link_tx_err,

  // p0_refetch
  output logic        p0_refetch_valid,
  input  logic        p0_refetch_ready,
  output logic [15:0] p0_refetch_rx_id,
  output logic [1:0]  p0_refetch_iu,
  output logic [31:0] p0_refetch_offset,
  output logic [3:0]  p0_refetch_tag,

  // p1_link_rx
  input  logic        p1_link_rx_valid,
  output logic        p1_link_rx_ready,
  input  logic [63:0] p1_link_rx_data,
  input  logic        p1_link_rx_sof,
  input  logic        p1_link_rx_eof,
  input  logic [2:0]  p1_link_rx_empty,
  input  logic        p1_link_rx_err,

  // p1_dma_rx
  output logic        p1_dma_rx_valid,
  input  logic        p1_dma_rx_ready,
  output logic [63:0] p1_dma_rx_data,
  output logic        p1_dma_rx_sof,
  output logic        p1_dma_rx_eof,
  output logic [2:0]  p1_dma_rx_empty,
  output logic        p1_dma_rx_err,
  output logic [3:0]  p1_dma_rx_class,
  output logic [1:0]  p1_dma_rx_verdict,
  output logic [15:0] p1_dma_rx_rx_id,

  // p1_dma_tx
  input  logic        p1_dma_tx_valid,
  output logic        p1_dma_tx_ready,
  input  logic [63:0] p1_dma_tx_data,
  input  logic        p1_dma_tx_sof,
  input  logic        p1_dma_tx_eof,
  input  logic [2:0]  p1_dma_tx_empty,
  input  logic        p1_dma_tx_err,
  input  logic        p1_dma_tx_retx,
  input  logic [3:0]  p1_dma_tx_tag,

  // p1_link_tx
  output logic        p1_link_tx_valid,
  input  logic        p1_link_tx_ready,
  output logic [63:0] p1_link_tx_data,
  output logic        p1_link_tx_sof,
  output logic        p1_link_tx_eof,
  output logic [2:0]  p1_link_tx_empty,
  output logic        p1_link_tx_err,

  // p1_refetch
  output logic        p1_refetch_valid,
  input  logic        p1_refetch_ready,
  output logic [15:0] p1_refetch_rx_id,
  output logic [1:0]  p1_refetch_iu,
  output logic [31:0] p1_refetch_offset,
  output logic [3:0]  p1_refetch_tag,

  // register ring
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data
);

endmodule
