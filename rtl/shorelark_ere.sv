// Shorelark-ERE top

module shorelark_ere #(
  parameter int RECOVERY_SLOTS = 8,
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

  import ere_pkg::*;

  logic clk_rst_n;
  logic ring_domain_rst_n;
  global_config_t global_config;
  port_config_t port_config [2];
  port_events_t events [2];
  logic [1:0] init_done;
  logic slot_reserved [2];
  logic [SLOT_BITS-1:0] reserved_slot [2];
  logic alloc_valid [2];
  rewind_command_t alloc_command [2];
  logic rewind_valid [2];
  rewind_command_t rewind_command [2];
  logic stop_valid [2];
  logic [SLOT_BITS-1:0] stop_slot [2];
  logic [15:0] stop_key [2];
  logic done_valid [2];
  logic [SLOT_BITS-1:0] done_slot [2];
  logic [RECOVERY_SLOTS-1:0] slot_busy;
  logic [RECOVERY_SLOTS-1:0] slot_timed_out;
  logic [1:0] slot_timeout;
  logic access_request;
  logic access_write;
  logic [7:0] access_address;
  logic [23:0] access_write_data;
  logic access_acknowledge;
  logic access_alive;
  logic [31:0] access_read_data;
  logic access_error;

  // synchronize the resets
  ere_reset_sync u_reset_sync_clk (
    .clk(clk),
    .reset_in_n(rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(clk_rst_n)
  );

  ere_reset_sync u_reset_sync_ring (
    .clk(ring_clk),
    .reset_in_n(ring_rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(ring_domain_rst_n)
  );

  // leave the chains open until they are stitched
  assign scan_out = 8'h00;

  // port 0
  ere_port #(
    .PORT(0),
    .RECOVERY_SLOTS(RECOVERY_SLOTS)
  ) u_port0 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .link_rx_valid(p0_link_rx_valid),
    .link_rx_ready(p0_link_rx_ready),
    .link_rx_data(p0_link_rx_data),
    .link_rx_sof(p0_link_rx_sof),
    .link_rx_eof(p0_link_rx_eof),
    .link_rx_empty(p0_link_rx_empty),
    .link_rx_err(p0_link_rx_err),
    .dma_rx_valid(p0_dma_rx_valid),
    .dma_rx_ready(p0_dma_rx_ready),
    .dma_rx_data(p0_dma_rx_data),
    .dma_rx_sof(p0_dma_rx_sof),
    .dma_rx_eof(p0_dma_rx_eof),
    .dma_rx_empty(p0_dma_rx_empty),
    .dma_rx_err(p0_dma_rx_err),
    .dma_rx_class(p0_dma_rx_class),
    .dma_rx_verdict(p0_dma_rx_verdict),
    .dma_rx_rx_id(p0_dma_rx_rx_id),
    .dma_tx_valid(p0_dma_tx_valid),
    .dma_tx_ready(p0_dma_tx_ready),
    .dma_tx_data(p0_dma_tx_data),
    .dma_tx_sof(p0_dma_tx_sof),
    .dma_tx_eof(p0_dma_tx_eof),
    .dma_tx_empty(p0_dma_tx_empty),
    .dma_tx_err(p0_dma_tx_err),
    .dma_tx_retx(p0_dma_tx_retx),
    .dma_tx_tag(p0_dma_tx_tag),
    .link_tx_valid(p0_link_tx_valid),
    .link_tx_ready(p0_link_tx_ready),
    .link_tx_data(p0_link_tx_data),
    .link_tx_sof(p0_link_tx_sof),
    .link_tx_eof(p0_link_tx_eof),
    .link_tx_empty(p0_link_tx_empty),
    .link_tx_err(p0_link_tx_err),
    .refetch_valid(p0_refetch_valid),
    .refetch_ready(p0_refetch_ready),
    .refetch_rx_id(p0_refetch_rx_id),
    .refetch_iu(p0_refetch_iu),
    .refetch_offset(p0_refetch_offset),
    .refetch_tag(p0_refetch_tag),
    .global_config(global_config),
    .port_config(port_config[0]),
    .events(events[0]),
    .init_done(init_done[0]),
    .slot_reserved(slot_reserved[0]),
    .reserved_slot(reserved_slot[0]),
    .alloc_valid(alloc_valid[0]),
    .alloc_command(alloc_command[0]),
    .rewind_valid(rewind_valid[0]),
    .rewind_command(rewind_command[0]),
    .stop_valid(stop_valid[0]),
    .stop_slot(stop_slot[0]),
    .stop_key(stop_key[0]),
    .slot_timed_out(slot_timed_out),
    .done_valid(done_valid[0]),
    .done_slot(done_slot[0])
  );

  // port 1
  ere_port #(
    .PORT(1),
    .RECOVERY_SLOTS(RECOVERY_SLOTS)
  ) u_port1 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .link_rx_valid(p1_link_rx_valid),
    .link_rx_ready(p1_link_rx_ready),
    .link_rx_data(p1_link_rx_data),
    .link_rx_sof(p1_link_rx_sof),
    .link_rx_eof(p1_link_rx_eof),
    .link_rx_empty(p1_link_rx_empty),
    .link_rx_err(p1_link_rx_err),
    .dma_rx_valid(p1_dma_rx_valid),
    .dma_rx_ready(p1_dma_rx_ready),
    .dma_rx_data(p1_dma_rx_data),
    .dma_rx_sof(p1_dma_rx_sof),
    .dma_rx_eof(p1_dma_rx_eof),
    .dma_rx_empty(p1_dma_rx_empty),
    .dma_rx_err(p1_dma_rx_err),
    .dma_rx_class(p1_dma_rx_class),
    .dma_rx_verdict(p1_dma_rx_verdict),
    .dma_rx_rx_id(p1_dma_rx_rx_id),
    .dma_tx_valid(p1_dma_tx_valid),
    .dma_tx_ready(p1_dma_tx_ready),
    .dma_tx_data(p1_dma_tx_data),
    .dma_tx_sof(p1_dma_tx_sof),
    .dma_tx_eof(p1_dma_tx_eof),
    .dma_tx_empty(p1_dma_tx_empty),
    .dma_tx_err(p1_dma_tx_err),
    .dma_tx_retx(p1_dma_tx_retx),
    .dma_tx_tag(p1_dma_tx_tag),
    .link_tx_valid(p1_link_tx_valid),
    .link_tx_ready(p1_link_tx_ready),
    .link_tx_data(p1_link_tx_data),
    .link_tx_sof(p1_link_tx_sof),
    .link_tx_eof(p1_link_tx_eof),
    .link_tx_empty(p1_link_tx_empty),
    .link_tx_err(p1_link_tx_err),
    .refetch_valid(p1_refetch_valid),
    .refetch_ready(p1_refetch_ready),
    .refetch_rx_id(p1_refetch_rx_id),
    .refetch_iu(p1_refetch_iu),
    .refetch_offset(p1_refetch_offset),
    .refetch_tag(p1_refetch_tag),
    .global_config(global_config),
    .port_config(port_config[1]),
    .events(events[1]),
    .init_done(init_done[1]),
    .slot_reserved(slot_reserved[1]),
    .reserved_slot(reserved_slot[1]),
    .alloc_valid(alloc_valid[1]),
    .alloc_command(alloc_command[1]),
    .rewind_valid(rewind_valid[1]),
    .rewind_command(rewind_command[1]),
    .stop_valid(stop_valid[1]),
    .stop_slot(stop_slot[1]),
    .stop_key(stop_key[1]),
    .slot_timed_out(slot_timed_out),
    .done_valid(done_valid[1]),
    .done_slot(done_slot[1])
  );

  // shared recovery slots
  ere_recovery #(
    .RECOVERY_SLOTS(RECOVERY_SLOTS)
  ) u_recovery (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .prescale(global_config.prescale),
    .timeout(global_config.timeout),
    .slot_reserved(slot_reserved),
    .reserved_slot(reserved_slot),
    .alloc_valid(alloc_valid),
    .alloc_command(alloc_command),
    .rewind_valid(rewind_valid),
    .rewind_command(rewind_command),
    .stop_valid(stop_valid),
    .stop_slot(stop_slot),
    .stop_key(stop_key),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .slot_busy(slot_busy),
    .slot_timeout(slot_timeout),
    .slot_timed_out(slot_timed_out)
  );

  // register file
  ere_registers #(
    .RECOVERY_SLOTS(RECOVERY_SLOTS)
  ) u_registers (
    .clk(clk),
    .rst_n(clk_rst_n),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_alive(access_alive),
    .access_read_data(access_read_data),
    .access_error(access_error),
    .global_config(global_config),
    .port_config(port_config),
    .events(events),
    .slot_timeout(slot_timeout),
    .init_done(init_done),
    .slot_busy(slot_busy)
  );

  // ring node
  ere_ring_node #(
    .NODE(RING_NODE)
  ) u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_domain_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_alive(access_alive),
    .access_read_data(access_read_data),
    .access_error(access_error)
  );

endmodule
