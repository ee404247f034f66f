// Port

module ere_port
  import ere_pkg::*;
#(
  parameter int PORT = 0,
  parameter int RECOVERY_SLOTS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // link receive stream
  input  logic link_rx_valid,
  output logic link_rx_ready,
  input  logic [63:0] link_rx_data,
  input  logic link_rx_sof,
  input  logic link_rx_eof,
  input  logic [2:0] link_rx_empty,
  input  logic link_rx_err,

  // DMA receive stream
  output logic dma_rx_valid,
  input  logic dma_rx_ready,
  output logic [63:0] dma_rx_data,
  output logic dma_rx_sof,
  output logic dma_rx_eof,
  output logic [2:0] dma_rx_empty,
  output logic dma_rx_err,
  output logic [3:0] dma_rx_class,
  output logic [1:0] dma_rx_verdict,
  output logic [15:0] dma_rx_rx_id,

  // DMA transmit stream
  input  logic dma_tx_valid,
  output logic dma_tx_ready,
  input  logic [63:0] dma_tx_data,
  input  logic dma_tx_sof,
  input  logic dma_tx_eof,
  input  logic [2:0] dma_tx_empty,
  input  logic dma_tx_err,
  input  logic dma_tx_retx,
  input  logic [3:0] dma_tx_tag,

  // link transmit stream
  output logic link_tx_valid,
  input  logic link_tx_ready,
  output logic [63:0] link_tx_data,
  output logic link_tx_sof,
  output logic link_tx_eof,
  output logic [2:0] link_tx_empty,
  output logic link_tx_err,

  // refetch requests
  output logic refetch_valid,
  input  logic refetch_ready,
  output logic [15:0] refetch_rx_id,
  output logic [1:0] refetch_iu,
  output logic [31:0] refetch_offset,
  output logic [3:0] refetch_tag,

  // settings and status
  input  global_config_t global_config,
  input  port_config_t port_config,
  output port_events_t events,
  output logic init_done,

  // recovery controller
  input  logic slot_reserved,
  input  logic [SLOT_BITS-1:0] reserved_slot,
  output logic alloc_valid,
  output rewind_command_t alloc_command,
  input  logic rewind_valid,
  input  rewind_command_t rewind_command,
  input  logic stop_valid,
  input  logic [SLOT_BITS-1:0] stop_slot,
  input  logic [15:0] stop_key,
  input  logic [RECOVERY_SLOTS-1:0] slot_timed_out,
  output logic done_valid,
  output logic [SLOT_BITS-1:0] done_slot
);

  logic receive_valid;
  context_request_t receive_request;
  logic receive_ready;
  logic srr_flag;
  logic build_credit;
  logic receive_result_valid;
  verdict_t receive_verdict;
  logic [15:0] receive_rx_id;
  logic [2:0] receive_ticket;
  logic srr_end;
  logic srr_decided;

  logic context_request_valid;
  context_request_t context_request;
  logic context_request_ready;
  logic context_result_valid;
  context_result_t context_result;
  logic build_valid;
  build_request_t build_request;
  logic build_release;
  logic tag_release_valid;
  logic [3:0] tag_release;
  logic check_valid;
  logic [15:0] check_key;
  logic [31:0] check_offset;
  logic check_inside;
  logic [31:0] check_run_end;
  logic [9:0] check_address;

  logic rewind_space;
  logic slot_offered;

  logic [RECOVERY_SLOTS-1:0] slot_held;
  logic [RECOVERY_SLOTS-1:0] stop_match;
  logic stop_held;

  // offer the slot only while the sequencer can queue its rewind
  assign slot_offered = slot_reserved && rewind_space;

  // classify received frames
  ere_classifier u_classifier (
    .clk(clk),
    .rst_n(rst_n),
    .init_done(init_done),
    .global_config(global_config),
    .link_rx_valid(link_rx_valid),
    .link_rx_ready(link_rx_ready),
    .link_rx_data(link_rx_data),
    .link_rx_sof(link_rx_sof),
    .link_rx_eof(link_rx_eof),
    .link_rx_empty(link_rx_empty),
    .link_rx_err(link_rx_err),
    .dma_rx_valid(dma_rx_valid),
    .dma_rx_ready(dma_rx_ready),
    .dma_rx_data(dma_rx_data),
    .dma_rx_sof(dma_rx_sof),
    .dma_rx_eof(dma_rx_eof),
    .dma_rx_empty(dma_rx_empty),
    .dma_rx_err(dma_rx_err),
    .dma_rx_class(dma_rx_class),
    .dma_rx_verdict(dma_rx_verdict),
    .dma_rx_rx_id(dma_rx_rx_id),
    .request_valid(receive_valid),
    .request(receive_request),
    .request_ready(receive_ready),
    .srr_flag(srr_flag),
    .build_credit(build_credit),
    .result_valid(receive_result_valid),
    .result_verdict(receive_verdict),
    .result_rx_id(receive_rx_id),
    .result_ticket(receive_ticket),
    .srr_end(srr_end),
    .rx_frame(events.rx_frame),
    .frame_error(events.frame_error)
  );

  // keep the exchange contexts
  ere_context u_context (
    .clk(clk),
    .rst_n(rst_n),
    .init_done(init_done),
    .receive_valid(receive_valid),
    .receive_request(receive_request),
    .receive_ready(receive_ready),
    .srr_flag(srr_flag),
    .build_credit(build_credit),
    .receive_result_valid(receive_result_valid),
    .receive_verdict(receive_verdict),
    .receive_rx_id(receive_rx_id),
    .receive_ticket(receive_ticket),
    .context_request_valid(context_request_valid),
    .context_request(context_request),
    .context_request_ready(context_request_ready),
    .context_result_valid(context_result_valid),
    .context_result(context_result),
    .build_valid(build_valid),
    .build_request(build_request),
    .build_release(build_release),
    .tag_release_valid(tag_release_valid),
    .tag_release(tag_release),
    .check_valid(check_valid),
    .check_key(check_key),
    .check_offset(check_offset),
    .check_inside(check_inside),
    .check_run_end(check_run_end),
    .check_address(check_address),
    .slot_reserved(slot_offered),
    .reserved_slot(reserved_slot),
    .alloc_valid(alloc_valid),
    .alloc_command(alloc_command),
    .srr_accepted(events.srr_accepted),
    .srr_rejected(events.srr_rejected),
    .untracked(events.untracked),
    .data_dropped(events.data_dropped),
    .rec_miss(events.rec_miss)
  );

  // track the slots this port holds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_held <= '0;
    end else begin
      for (int i = 0; i < RECOVERY_SLOTS; i++) begin
        if (alloc_valid && alloc_command.slot == SLOT_BITS'(i)) begin
          slot_held[i] <= 1'b1;
        end else if (done_valid && done_slot == SLOT_BITS'(i)) begin
          slot_held[i] <= 1'b0;
        end
      end
    end
  end

  // A stop may cross the done of its own slot, so a stop for a slot that ends in the same
  // cycle is dropped and the sequencer never reports that slot twice.
  always_comb begin
    for (int i = 0; i < RECOVERY_SLOTS; i++) begin
      stop_match[i] = stop_slot == SLOT_BITS'(i);
    end
  end

  assign stop_held = stop_valid && |(slot_held & stop_match) && !(done_valid && done_slot == stop_slot);

  // send frames
  ere_tx_sequencer #(
    .RECOVERY_SLOTS(RECOVERY_SLOTS)
  ) u_tx_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .init_done(init_done),
    .port_config(port_config),
    .dma_tx_valid(dma_tx_valid),
    .dma_tx_ready(dma_tx_ready),
    .dma_tx_data(dma_tx_data),
    .dma_tx_sof(dma_tx_sof),
    .dma_tx_eof(dma_tx_eof),
    .dma_tx_empty(dma_tx_empty),
    .dma_tx_err(dma_tx_err),
    .dma_tx_retx(dma_tx_retx),
    .dma_tx_tag(dma_tx_tag),
    .link_tx_valid(link_tx_valid),
    .link_tx_ready(link_tx_ready),
    .link_tx_data(link_tx_data),
    .link_tx_sof(link_tx_sof),
    .link_tx_eof(link_tx_eof),
    .link_tx_empty(link_tx_empty),
    .link_tx_err(link_tx_err),
    .refetch_valid(refetch_valid),
    .refetch_ready(refetch_ready),
    .refetch_rx_id(refetch_rx_id),
    .refetch_iu(refetch_iu),
    .refetch_offset(refetch_offset),
    .refetch_tag(refetch_tag),
    .context_request_valid(context_request_valid),
    .context_request(context_request),
    .context_request_ready(context_request_ready),
    .context_result_valid(context_result_valid),
    .context_result(context_result),
    .build_valid(build_valid),
    .build_request(build_request),
    .build_release(build_release),
    .tag_release_valid(tag_release_valid),
    .tag_release(tag_release),
    .check_valid(check_valid),
    .check_key(check_key),
    .check_offset(check_offset),
    .check_inside(check_inside),
    .check_run_end(check_run_end),
    .check_address(check_address),
    .rewind_valid(rewind_valid),
    .rewind_command(rewind_command),
    .stop_valid(stop_held),
    .stop_slot(stop_slot),
    .stop_key(stop_key),
    .slot_timed_out(MAX_SLOTS'(slot_timed_out)),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .rewind_space(rewind_space),
    .tx_frame_event(events.tx_frame),
    .resent_frame_event(events.resent_frame),
    .refetch_event(events.refetch)
  );

  // An SRR is decided within 6 cycles of its last word at the pins and its rewind command
  // follows within 2 more, which keeps the 8-cycle bound with one cycle spare.
  assign srr_decided = events.srr_accepted || events.srr_rejected;

  a_srr_decided: assert property (@(posedge clk) disable iff (!rst_n)
    $past(srr_end, 6) |-> srr_decided || $past(srr_decided, 1) || $past(srr_decided, 2) || $past(srr_decided, 3) || $past(srr_decided, 4) || $past(srr_decided, 5))
    else $error("port %0d: SRR not decided within 6 cycles of its last word", PORT);

  a_srr_rewind: assert property (@(posedge clk) disable iff (!rst_n)
    $past(events.srr_accepted, 2) |-> rewind_valid || $past(rewind_valid, 1))
    else $error("port %0d: accepted SRR without a rewind command within 8 cycles of its last word", PORT);

endmodule
