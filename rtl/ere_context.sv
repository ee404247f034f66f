// Context manager

module ere_context
  import ere_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic init_done,

  // receive requests
  input  logic receive_valid,
  input  context_request_t receive_request,
  output logic receive_ready,
  input  logic srr_flag,
  output logic build_credit,
  output logic receive_result_valid,
  output verdict_t receive_verdict,
  output logic [15:0] receive_rx_id,
  output logic [2:0] receive_ticket,

  // transmit requests
  input  logic context_request_valid,
  input  context_request_t context_request,
  output logic context_request_ready,
  output logic context_result_valid,
  output context_result_t context_result,

  // built frames
  output logic build_valid,
  output build_request_t build_request,
  input  logic build_release,

  // refetch tags
  input  logic tag_release_valid,
  input  logic [3:0] tag_release,

  // window check
  output logic check_valid,
  output logic [15:0] check_key,
  output logic [31:0] check_offset,
  input  logic check_inside,
  input  logic [31:0] check_run_end,
  input  logic [9:0] check_address,

  // recovery controller
  input  logic slot_reserved,
  input  logic [SLOT_BITS-1:0] reserved_slot,
  output logic alloc_valid,
  output rewind_command_t alloc_command,

  // events
  output logic srr_accepted,
  output logic srr_rejected,
  output logic untracked,
  output logic data_dropped,
  output logic rec_miss
);

  // request as carried from C1 to C3
  // Keep the slot first, so that the other fields keep the bit positions that the respin's ECO names.
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic transmit;
    context_op_t op;
    logic open;
    logic receive_data;
    logic receive_conf;
    logic rec;
    logic srr;
    logic transmit_data;
    logic transmit_xfer;
    logic transmit_rsp;
    logic transmit_other;
    logic resend;
    logic end_recovery;
    logic transmit_abort;
    logic [7:0] index;
    logic [15:0] key;
    logic by_originator;
    logic [23:0] s_id;
    logic [15:0] ox_id;
    logic [15:0] request_ox_id;
    logic [15:0] request_rx_id;
    logic [31:0] offset;
    logic [11:0] length;
    logic iu_data;
    logic iu_xfer;
    logic iu_status;
    logic end_sequence;
    logic conf_req;
    exchange_state_t open_state;
    logic retransmission;
    logic [3:0] tag;
    logic [31:0] previous_aux;
    logic [3:0] ticket;
  } stage_t;

  typedef struct packed {
    logic valid;
    logic dirty;
    logic [7:0] index;
    context_t contents;
  } bypass_t;

  logic [7:0] init_count;

  logic take_receive;
  logic take_transmit;
  logic start_read;
  logic read_allowed;
  logic [1:0] in_flight;
  context_request_t chosen;
  stage_t chosen_stage;

  logic port_enable;
  logic port_write;
  logic [7:0] port_address;
  context_t port_data;
  logic [63:0] read_low;
  logic [63:0] read_high;
  logic [63:0] sram_low_out;
  logic [63:0] sram_high_out;

  logic c1_valid;
  logic c2_valid;
  logic c3_valid;
  stage_t c1;
  stage_t c2;
  stage_t c3;
  logic c3_select_newest;
  logic c3_select_older;
  logic [31:0] c3_abort_offset;
  logic select_newest;
  logic select_older;

  bypass_t newest;
  bypass_t older;
  logic write_older;
  logic write_newest;
  bypass_t newest_kept;
  bypass_t older_kept;

  logic [TAGS-1:0] tag_busy;
  logic tag_free;
  logic [3:0] free_tag;
  logic [2:0] builds_outstanding;
  logic take_build;

  // C3 decision
  context_t macro_word;
  context_t current;
  context_t updated;
  logic live;
  logic key_match;
  logic originator_match;
  logic hit;
  logic [15:0] found_key;
  logic offset_equal;
  logic offset_beyond;
  logic below_burst_end;
  logic window_inside;
  logic tag_match;
  logic slot_match;
  logic reusable;
  logic any_flag;
  logic state_read;
  logic state_write;
  logic state_sent;
  (* keep *) logic response_held;
  (* keep *) logic status_resend;
  logic srr_open;
  logic srr_empty;
  logic srr_window;
  logic srr_refetch;
  logic srr_late_data;
  logic srr_xfer;
  logic srr_status;
  logic srr_fetch;
  logic decide_write;
  logic decide_accept;
  logic decide_hit;
  logic decide_ended;
  tx_action_t decide_action;
  recovery_kind_t decide_recovery;
  verdict_t decide_verdict;
  logic [15:0] decide_key;
  logic [31:0] advanced_offset;
  logic [31:0] advanced_aux;
  logic [31:0] new_sequence_aux;
  logic [31:0] restored_offset;

  // C4 result
  logic result_valid;
  logic result_transmit;
  context_op_t result_op;
  logic result_hit;
  logic result_accept;
  logic [15:0] result_key;
  context_t result_found;
  tx_action_t result_action;
  logic result_ended;
  logic [3:0] result_ticket;
  verdict_t result_verdict;
  recovery_kind_t result_recovery;
  logic [23:0] result_s_id;
  logic [15:0] result_request_ox_id;
  logic [15:0] result_request_rx_id;
  logic [9:0] result_window_address;

  // The respin sets a status bit from these nets, so each keeps a net of its own.
  (* keep *) logic result_srr;
  (* keep *) logic found_read;

  // initialize every index after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 8'd1;
      init_done <= init_count == 8'd255;
    end
  end

  // arbitrate C0
  assign in_flight = 2'(c1_valid) + 2'(c2_valid) + 2'(c3_valid);

  // A read may pass the macro only if the updates that drop out of the bypass before its C3 are
  // already written, so a full pipeline or a dirty entry about to be pushed out stops it.
  always_comb begin
    case (in_flight)
      2'd0: read_allowed = 1'b1;
      2'd1: read_allowed = !older.dirty;
      2'd2: read_allowed = !older.dirty && !newest.dirty;
      default: read_allowed = 1'b0;
    endcase
  end

  assign receive_ready = init_done && read_allowed;
  assign context_request_ready = init_done && read_allowed && !receive_valid && !srr_flag;
  assign take_receive = receive_valid && receive_ready;
  assign take_transmit = context_request_valid && context_request_ready;
  assign start_read = take_receive || take_transmit;
  assign chosen = take_receive ? receive_request : context_request;

  // decode the chosen request
  always_comb begin
    chosen_stage.transmit = !take_receive;
    chosen_stage.op = chosen.op;
    chosen_stage.open = chosen.op == OP_OPEN;
    chosen_stage.receive_data = chosen.op == OP_RX_DATA;
    chosen_stage.receive_conf = chosen.op == OP_RX_CONF;
    chosen_stage.rec = chosen.op == OP_REC;
    chosen_stage.srr = chosen.op == OP_SRR;
    chosen_stage.transmit_data = chosen.op == OP_TX_DATA;
    chosen_stage.transmit_xfer = chosen.op == OP_TX_XFER;
    chosen_stage.transmit_rsp = chosen.op == OP_TX_RSP;
    chosen_stage.transmit_other = chosen.op == OP_TX_OTHER;
    chosen_stage.resend = chosen.op == OP_RESEND;
    chosen_stage.end_recovery = chosen.op == OP_END_RECOVERY;
    chosen_stage.transmit_abort = chosen.op == OP_TX_ABORT;
    chosen_stage.index = chosen.index;
    chosen_stage.key = chosen.key;
    chosen_stage.by_originator = chosen.by_originator;
    chosen_stage.s_id = chosen.s_id;
    chosen_stage.ox_id = chosen.ox_id;
    chosen_stage.request_ox_id = chosen.request_ox_id;
    chosen_stage.request_rx_id = chosen.request_rx_id;
    chosen_stage.offset = chosen.offset;
    chosen_stage.length = chosen.length;
    chosen_stage.iu_data = chosen.iu_r_ctl == R_CTL_DATA;
    chosen_stage.iu_xfer = chosen.iu_r_ctl == R_CTL_XFER_RDY;
    chosen_stage.iu_status = chosen.iu_r_ctl == R_CTL_RSP;
    chosen_stage.end_sequence = chosen.end_sequence;
    chosen_stage.conf_req = chosen.conf_req;
    chosen_stage.retransmission = chosen.retransmission;
    chosen_stage.tag = chosen.tag;
    chosen_stage.slot = chosen.slot;
    chosen_stage.previous_aux = chosen.previous_aux;
    chosen_stage.ticket = chosen.ticket;
    if (chosen.read_data) begin
      chosen_stage.open_state = STATE_READ;
    end else if (chosen.write_data) begin
      chosen_stage.open_state = STATE_WRITE;
    end else begin
      chosen_stage.open_state = STATE_NODATA;
    end
  end

  // start the window check with the SRR
  assign check_valid = take_receive && receive_request.op == OP_SRR;
  assign check_key = receive_request.key;
  assign check_offset = receive_request.offset;

  // choose the oldest dirty entry for a free macro cycle
  assign write_older = init_done && !start_read && older.valid && older.dirty;
  assign write_newest = init_done && !start_read && !write_older && newest.valid && newest.dirty;

  // load the macro port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_address <= '0;
    end else if (!init_done) begin
      port_enable <= 1'b1;
      port_write <= 1'b1;
      port_address <= init_count;
    end else if (start_read) begin
      port_enable <= 1'b1;
      port_write <= 1'b0;
      port_address <= chosen.index;
    end else if (write_older) begin
      port_enable <= 1'b1;
      port_write <= 1'b1;
      port_address <= older.index;
    end else if (write_newest) begin
      port_enable <= 1'b1;
      port_write <= 1'b1;
      port_address <= newest.index;
    end else begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= '0;
    end else if (write_older) begin
      port_data <= older.contents;
    end else if (write_newest) begin
      port_data <= newest.contents;
    end
  end

  // keep the decision fields in the low macro
  ere_sram_256x64 u_sram_low (
    .clk(clk),
    .enable(port_enable),
    .write(port_write),
    .address(port_address),
    .write_data(port_data[63:0]),
    .read_data(sram_low_out)
  );

  ere_sram_256x64 u_sram_high (
    .clk(clk),
    .enable(port_enable),
    .write(port_write),
    .address(port_address),
    .write_data(port_data[127:64]),
    .read_data(sram_high_out)
  );

  // capture the macro outputs at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_low <= '0;
      read_high <= '0;
    end else begin
      read_low <= sram_low_out;
      read_high <= sram_high_out;
    end
  end

  // advance the pipeline, each stage qualified by its valid bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
      c1 <= '0;
      c2 <= '0;
      c3 <= '0;
      c3_select_newest <= 1'b0;
      c3_select_older <= 1'b0;
      c3_abort_offset <= '0;
    end else begin
      c1_valid <= start_read;
      c2_valid <= c1_valid;
      c3_valid <= c2_valid;
      c1 <= chosen_stage;
      c2 <= c1;
      c3 <= c2;
      c3_select_newest <= select_newest;
      c3_select_older <= select_older;
      c3_abort_offset <= c2.offset - 32'(c2.length);
    end
  end

  // precompute the bypass choice and the undone offset for the request entering C3
  always_comb begin
    if (c3_valid) begin
      select_newest = c3.index == c2.index;
      select_older = !select_newest && newest.valid && newest.index == c2.index;
    end else begin
      select_newest = newest.valid && newest.index == c2.index;
      select_older = !select_newest && older.valid && older.index == c2.index;
    end
  end

  // keep the lowest free refetch tag
  always_comb begin
    free_tag = '0;
    for (int i = TAGS - 1; i >= 0; i--) begin
      if (!tag_busy[i]) begin
        free_tag = 4'(i);
      end
    end
  end

  assign tag_free = !(&tag_busy);

  // select the newest copy of the index, then match the key
  assign macro_word = {read_high, read_low};

  always_comb begin
    if (c3_select_newest) begin
      current = newest.contents;
    end else if (c3_select_older) begin
      current = older.contents;
    end else begin
      current = macro_word;
    end
  end

  assign live = current.state != STATE_IDLE;
  assign key_match = !c3.key[15] && current.generation == c3.key[14:8];
  assign originator_match = {current.s_id_high, current.s_id_low} == c3.s_id && current.ox_id == c3.ox_id;
  assign hit = live && (c3.by_originator ? originator_match : key_match);
  assign found_key = {1'b0, current.generation, c3.index};

  // compare offsets
  assign offset_equal = c3.offset == current.offset;
  assign offset_beyond = c3.offset > current.offset;
  assign below_burst_end = c3.offset < current.aux;
  assign window_inside = check_inside && !c3.by_originator && check_run_end == current.offset;
  assign tag_match = c3.tag == current.tag;
  assign slot_match = c3.slot == current.slot;

  assign state_read = current.state == STATE_READ;
  assign state_write = current.state == STATE_WRITE;
  assign state_sent = current.state == STATE_RSP_SENT;
  assign response_held = current.state == STATE_RSP_HELD;

  // The respin widens this term to RSP_HELD by rewiring its loads, so it keeps a net of its own. It holds the
  // SRR's kind too, because synthesis may hand the loads of a plain state decode to this net.
  assign status_resend = c3.iu_status && current.state == STATE_RSP_SENT;
  assign any_flag = current.in_recovery || current.rewinding || current.refetch_wait;
  assign reusable = !current.in_recovery && (current.state == STATE_IDLE || state_sent || current.state == STATE_CLOSED);

  // decide the SRR
  assign srr_open = hit && !current.in_recovery && slot_reserved;
  assign srr_empty = c3.iu_data && state_read && offset_equal;
  assign srr_window = c3.iu_data && state_read && !offset_equal && !offset_beyond && window_inside;
  assign srr_refetch = c3.iu_data && state_read && !offset_equal && !offset_beyond && !window_inside && tag_free;
  assign srr_late_data = c3.iu_data && state_sent && current.read_command && !offset_equal && !offset_beyond && tag_free;
  assign srr_xfer = c3.iu_xfer && state_write && !offset_beyond && below_burst_end;
  assign srr_status = status_resend && tag_free;
  assign srr_fetch = srr_refetch || srr_late_data || srr_status;

  // advance the sequence fields
  assign advanced_offset = current.offset + 32'(c3.length);
  assign new_sequence_aux = {16'd0, aux_seq_id(current.aux) + 8'd1, current.aux[7:0]};
  assign advanced_aux = c3.end_sequence ? new_sequence_aux : {aux_seq_cnt(current.aux) + 16'd1, current.aux[15:0]};

  // Rebuild the rewind's end from its low 14 bits. The context never lags the end by 16 KB or more,
  // because the range lay in the 8 KB window.
  assign restored_offset = {current.offset[31:14] + 18'(c3.offset[13:0] < current.offset[13:0]), c3.offset[13:0]};

  always_comb begin
    updated = current;
    decide_write = 1'b0;
    decide_accept = 1'b0;
    decide_hit = hit;
    decide_ended = 1'b0;
    decide_action = TX_SEND;
    decide_recovery = RECOVER_NONE;
    decide_verdict = VERDICT_DELIVER;
    decide_key = hit ? found_key : c3.key;

    // open an exchange
    if (c3.open) begin
      decide_accept = reusable;
      decide_write = reusable;
      decide_key = reusable ? {1'b0, current.generation + 7'd1, c3.index} : RX_ID_UNASSIGNED;
      if (reusable) begin
        updated = '0;
        updated.ox_id = c3.ox_id;
        updated.s_id_low = c3.s_id[15:0];
        updated.s_id_high = c3.s_id[23:16];
        updated.state = c3.open_state;
        updated.read_command = c3.open_state == STATE_READ;
        updated.generation = current.generation + 7'd1;
      end
    end

    // receive data in order
    if (c3.receive_data) begin
      decide_accept = hit && state_write && offset_equal;
      decide_write = decide_accept;
      decide_verdict = decide_accept ? VERDICT_DELIVER : VERDICT_DROP;
      if (decide_accept) begin
        updated.offset = advanced_offset;
      end
    end

    // close on confirmation
    if (c3.receive_conf) begin
      decide_accept = hit && response_held;
      decide_write = decide_accept;
      if (decide_accept) begin
        updated.state = STATE_CLOSED;
      end
    end

    // answer a REC
    if (c3.rec) begin
      decide_accept = hit;
      decide_verdict = VERDICT_CONSUMED;
    end

    // decide an SRR
    if (c3.srr) begin
      decide_accept = srr_open && (srr_empty || srr_window || srr_refetch || srr_late_data || srr_xfer || srr_status);
      decide_write = decide_accept;
      decide_verdict = VERDICT_CONSUMED;

      // Class the recovery of a rejected SRR too, because the respin's status bit reads the class of every SRR.
      if (srr_empty) begin
        decide_recovery = RECOVER_EMPTY;
      end else if (srr_window) begin
        decide_recovery = RECOVER_WINDOW;
      end else if (c3.iu_data) begin
        decide_recovery = RECOVER_REFETCH_DATA;
      end else if (c3.iu_xfer) begin
        decide_recovery = RECOVER_XFER_RDY;
      end else begin
        decide_recovery = RECOVER_REFETCH_STATUS;
      end
      // A refetch moves the exchange at once, because its request is always presented
      if (decide_accept) begin
        updated.slot = reserved_slot;
        if (c3.iu_data) begin
          updated.offset = c3.offset;
          updated.aux = new_sequence_aux;
        end
        if (srr_xfer) begin
          updated.offset = c3.offset;
        end
        if (srr_window) begin
          updated.rewinding = 1'b1;
        end
        if (srr_fetch) begin
          updated.refetch_wait = 1'b1;
          updated.tag = free_tag;
        end
        if (srr_late_data) begin
          updated.state = STATE_READ;
        end
        updated.in_recovery = !srr_empty;
      end
    end

    // send data of a read
    if (c3.transmit_data) begin
      decide_hit = hit && state_read;
      if (!decide_hit) begin
        decide_action = c3.retransmission ? TX_DISCARD : TX_SEND;
      end else if (current.rewinding) begin
        decide_action = TX_HOLD;
      end else if (current.refetch_wait && !(c3.retransmission && tag_match)) begin
        decide_action = TX_DISCARD;
      end else if (!current.refetch_wait && c3.retransmission) begin
        decide_action = TX_DISCARD;
      end else begin
        decide_action = TX_SEND;
        decide_accept = 1'b1;
        decide_write = 1'b1;
        decide_ended = current.refetch_wait && current.in_recovery;
        updated.offset = advanced_offset;
        updated.aux = advanced_aux;
        updated.refetch_wait = 1'b0;
        updated.in_recovery = current.in_recovery && !current.refetch_wait;
      end
    end

    // store the burst end of a write
    if (c3.transmit_xfer) begin
      decide_accept = hit && state_write;
      decide_write = decide_accept;
      if (decide_accept) begin
        updated.aux = c3.offset;
      end
    end

    // send a response or other frame
    if (c3.transmit_rsp || c3.transmit_other) begin
      if (!hit) begin
        decide_action = c3.retransmission ? TX_DISCARD : TX_SEND;
      end else if (current.rewinding) begin
        decide_action = TX_HOLD;
      end else if (current.refetch_wait) begin
        if (c3.retransmission && tag_match) begin
          decide_action = TX_SEND;
          decide_accept = 1'b1;
          decide_write = 1'b1;
          decide_ended = current.in_recovery;
          updated.refetch_wait = 1'b0;
          updated.in_recovery = 1'b0;
          if (c3.transmit_rsp) begin
            updated.state = c3.conf_req ? STATE_RSP_HELD : STATE_RSP_SENT;
          end
        end else begin
          decide_action = TX_DISCARD;
        end
      end else if (c3.retransmission) begin
        decide_action = TX_DISCARD;
      end else if (c3.transmit_rsp && (state_read || state_write || current.state == STATE_NODATA)) begin
        decide_action = TX_SEND;
        decide_accept = 1'b1;
        decide_write = 1'b1;
        updated.state = c3.conf_req ? STATE_RSP_HELD : STATE_RSP_SENT;
      end else begin
        decide_action = TX_SEND;
      end
    end

    // resend a window frame
    if (c3.resend) begin
      decide_action = TX_SEND;
      decide_accept = hit;
      decide_write = hit;
      if (hit) begin
        updated.offset = advanced_offset;
        updated.aux = advanced_aux;
        if (c3.end_sequence) begin
          updated.rewinding = 1'b0;
          updated.in_recovery = 1'b0;
          decide_ended = 1'b1;
        end
      end
    end

    // end a recovery
    // Act only on the recovery that the request was sent for. A marked frame can end a refetch while
    // its end request waits, and a new SRR of the exchange can be accepted before that request arrives.
    if (c3.end_recovery) begin
      decide_accept = hit && current.in_recovery && slot_match;
      decide_write = decide_accept;
      decide_ended = decide_accept;
      if (decide_accept) begin
        updated.rewinding = 1'b0;
        updated.in_recovery = 1'b0;
        if (current.rewinding) begin
          updated.offset = restored_offset;
          updated.aux = new_sequence_aux;
        end
      end
    end

    // undo an aborted frame
    if (c3.transmit_abort) begin
      decide_accept = hit && state_read && offset_equal && !any_flag;
      decide_write = decide_accept;
      if (decide_accept) begin
        updated.offset = c3_abort_offset;
        updated.aux = c3.previous_aux;
      end
    end
  end

  // keep the two newest results
  always_comb begin
    newest_kept = newest;
    older_kept = older;
    newest_kept.dirty = newest.dirty && !write_newest;
    older_kept.dirty = older.dirty && !write_older;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest <= '0;
      older <= '0;
    end else if (c3_valid) begin
      newest.valid <= 1'b1;
      newest.dirty <= decide_write;
      newest.index <= c3.index;
      newest.contents <= updated;
      older <= newest_kept;
    end else begin
      newest <= newest_kept;
      older <= older_kept;
    end
  end

  // track refetch tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_busy <= '0;
    end else begin
      for (int i = 0; i < TAGS; i++) begin
        if (c3_valid && c3.srr && decide_accept && srr_fetch && free_tag == 4'(i)) begin
          tag_busy[i] <= 1'b1;
        end else if (tag_release_valid && tag_release == 4'(i)) begin
          tag_busy[i] <= 1'b0;
        end
      end
    end
  end

  // count built frames owed by the sequencer
  assign take_build = take_receive && (receive_request.op == OP_REC || receive_request.op == OP_SRR);
  assign build_credit = builds_outstanding < 3'(BUILD_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      builds_outstanding <= '0;
    end else if (take_build && !build_release) begin
      builds_outstanding <= builds_outstanding + 3'd1;
    end else if (!take_build && build_release) begin
      builds_outstanding <= builds_outstanding - 3'd1;
    end
  end

  // register the result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_transmit <= 1'b0;
      result_op <= OP_NONE;
      result_hit <= 1'b0;
      result_accept <= 1'b0;
      result_key <= '0;
      result_found <= '0;
      result_action <= TX_SEND;
      result_ended <= 1'b0;
      result_ticket <= '0;
      result_verdict <= VERDICT_DELIVER;
      result_recovery <= RECOVER_NONE;
      result_s_id <= '0;
      result_request_ox_id <= '0;
      result_request_rx_id <= '0;
      result_window_address <= '0;
    end else begin
      result_valid <= c3_valid;
      result_transmit <= c3.transmit;
      result_op <= c3.op;
      result_hit <= decide_hit;
      result_accept <= decide_accept;
      result_key <= decide_key;
      result_found <= current;
      result_action <= decide_action;
      result_ended <= decide_ended;
      result_ticket <= c3.ticket;
      result_verdict <= decide_verdict;
      result_recovery <= decide_recovery;
      result_s_id <= c3.s_id;
      result_request_ox_id <= c3.request_ox_id;
      result_request_rx_id <= c3.request_rx_id;
      result_window_address <= check_address;
    end
  end

  // return transmit results
  assign context_result_valid = result_valid && result_transmit;
  assign context_result.op = result_op;
  assign context_result.hit = result_hit;
  assign context_result.accept = result_accept;
  assign context_result.key = result_key;
  assign context_result.found = result_found;
  assign context_result.updated = newest.contents;
  assign context_result.recovery = RECOVER_NONE;
  assign context_result.tx_action = result_action;
  assign context_result.recovery_ended = result_ended;
  assign context_result.ticket = result_ticket;

  // return receive verdicts
  assign receive_result_valid = result_valid && !result_transmit;
  assign receive_verdict = result_verdict;
  assign receive_rx_id = result_key;
  assign receive_ticket = result_ticket[2:0];

  // ask for the REC and SRR answers
  assign build_valid = result_valid && (result_op == OP_REC || result_op == OP_SRR);

  always_comb begin
    build_request = '0;
    build_request.destination_id = result_s_id;
    build_request.ox_id = result_request_ox_id;
    build_request.rx_id = result_request_rx_id;
    if (result_op == OP_SRR) begin
      build_request.kind = result_accept ? BUILD_SRR_ACC : BUILD_SRR_RJT;
    end else if (result_hit) begin
      build_request.kind = BUILD_REC_ACC;
      build_request.exchange_ox_id = result_found.ox_id;
      build_request.exchange_rx_id = result_key;
      build_request.originator_id = {result_found.s_id_high, result_found.s_id_low};
      build_request.transfer_count = result_found.offset;
      build_request.exchange_status[31] = 1'b1;
      build_request.exchange_status[30] = found_read || result_found.state == STATE_NODATA
                                          || (result_found.state == STATE_WRITE && result_found.offset >= result_found.aux);
      build_request.exchange_status[29] = result_found.state == STATE_CLOSED || result_found.state == STATE_RSP_SENT;
    end else begin
      build_request.kind = BUILD_REC_RJT;
    end
  end

  // hand an accepted SRR to the recovery controller
  assign result_srr = result_valid && result_op == OP_SRR;
  assign found_read = result_found.state == STATE_READ;
  assign alloc_valid = result_srr && result_accept;

  always_comb begin
    alloc_command = '0;
    alloc_command.slot = newest.contents.slot;
    alloc_command.kind = result_recovery;
    alloc_command.key = result_key;
    alloc_command.ox_id = result_found.ox_id;
    alloc_command.host_id = {result_found.s_id_high, result_found.s_id_low};
    alloc_command.offset = newest.contents.offset;
    alloc_command.end_offset = result_recovery == RECOVER_XFER_RDY ? result_found.aux : result_found.offset;
    alloc_command.window_address = result_window_address;
    alloc_command.tag = newest.contents.tag;
  end

  // report events
  assign srr_accepted = alloc_valid;
  assign srr_rejected = result_srr && !result_accept;
  assign untracked = result_valid && result_op == OP_OPEN && !result_accept;
  assign data_dropped = result_valid && result_op == OP_RX_DATA && !result_accept;
  assign rec_miss = result_valid && result_op == OP_REC && !result_hit;

  // A dirty entry always gets the macro before it is pushed out, by the read rule above.
  a_dirty_kept: assert property (@(posedge clk) disable iff (!rst_n) (c3_valid && older.dirty) |-> write_older)
    else $error("context bypass dropped an unwritten update");

endmodule
