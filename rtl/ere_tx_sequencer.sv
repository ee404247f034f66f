// Transmit sequencer

module ere_tx_sequencer
  import ere_pkg::*;
#(
  parameter int RECOVERY_SLOTS = 8
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic init_done,
  input  port_config_t port_config,
  input  logic dma_tx_valid,
  output logic dma_tx_ready,
  input  logic [63:0] dma_tx_data,
  input  logic dma_tx_sof,
  input  logic dma_tx_eof,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0] dma_tx_empty,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic dma_tx_err,
  input  logic dma_tx_retx,
  input  logic [3:0] dma_tx_tag,
  output logic link_tx_valid,
  input  logic link_tx_ready,
  output logic [63:0] link_tx_data,
  output logic link_tx_sof,
  output logic link_tx_eof,
  output logic [2:0] link_tx_empty,
  output logic link_tx_err,
  output logic refetch_valid,
  input  logic refetch_ready,
  output logic [15:0] refetch_rx_id,
  output logic [1:0] refetch_iu,
  output logic [31:0] refetch_offset,
  output logic [3:0] refetch_tag,
  output logic context_request_valid,
  output context_request_t context_request,
  input  logic context_request_ready,
  input  logic context_result_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  context_result_t context_result,
  input  logic build_valid,
  input  build_request_t build_request,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic build_release,
  output logic tag_release_valid,
  output logic [3:0] tag_release,
  input  logic check_valid,
  input  logic [15:0] check_key,
  input  logic [31:0] check_offset,
  output logic check_inside,
  output logic [31:0] check_run_end,
  output logic [9:0] check_address,
  input  logic rewind_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  rewind_command_t rewind_command,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic stop_valid,
  input  logic [SLOT_BITS-1:0] stop_slot,
  input  logic [15:0] stop_key,
  input  logic [MAX_SLOTS-1:0] slot_timed_out,
  output logic done_valid,
  output logic [SLOT_BITS-1:0] done_slot,
  output logic rewind_space,
  output logic tx_frame_event,
  output logic resent_frame_event,
  output logic refetch_event
);

  localparam int FIFO_DEPTH = 16;
  localparam int QUEUE_DEPTH = 4;
  localparam int COMMAND_DEPTH = 4;
  // Hold one end for every slot that the port can hold, since all of them can time out on one tick
  localparam int END_BITS = $clog2(RECOVERY_SLOTS);
  localparam int END_DEPTH = 2 ** END_BITS;
  localparam int PREFETCH_DEPTH = 4;
  localparam logic [11:0] FULL_PAYLOAD_BYTES = 12'(FULL_PAYLOAD_WORDS * 8);

  localparam logic [1:0] FRAME_DATA = 2'd0;
  localparam logic [1:0] FRAME_XFER = 2'd1;
  localparam logic [1:0] FRAME_RSP = 2'd2;
  localparam logic [1:0] FRAME_OTHER = 2'd3;

  localparam logic [2:0] LIVE_OPEN = 3'd0;
  localparam logic [2:0] LIVE_WAIT = 3'd1;
  localparam logic [2:0] LIVE_SEND = 3'd2;
  localparam logic [2:0] LIVE_DISCARD = 3'd3;
  localparam logic [2:0] LIVE_HOLD = 3'd4;

  localparam logic [1:0] SOURCE_LIVE = 2'd0;
  localparam logic [1:0] SOURCE_BUILD = 2'd1;
  localparam logic [1:0] SOURCE_XFER = 2'd2;
  localparam logic [1:0] SOURCE_RESEND = 2'd3;

  localparam logic [1:0] COMMAND_WINDOW = 2'd0;
  localparam logic [1:0] COMMAND_XFER = 2'd1;
  localparam logic [1:0] COMMAND_FETCH_DATA = 2'd2;
  localparam logic [1:0] COMMAND_FETCH_STATUS = 2'd3;

  localparam logic [1:0] TICKET_OTHER = 2'd0;
  localparam logic [1:0] TICKET_LIVE = 2'd1;
  localparam logic [1:0] TICKET_RESEND = 2'd2;

  localparam logic [1:0] BYTES_NONE = 2'd0;
  localparam logic [1:0] BYTES_UPPER = 2'd1;
  localparam logic [1:0] BYTES_ALL = 2'd2;

  // dma_tx input register

  logic        in_valid;
  logic        in_ready_seen;
  logic [63:0] in_data;
  logic        in_sof;
  logic        in_eof;
  logic        in_empty4;
  logic        in_err;
  logic        in_retx;
  logic [3:0]  in_tag;
  logic        in_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_ready_seen <= 1'b0;
      in_data <= '0;
      in_sof <= 1'b0;
      in_eof <= 1'b0;
      in_empty4 <= 1'b0;
      in_err <= 1'b0;
      in_retx <= 1'b0;
      in_tag <= '0;
    end else begin
      in_valid <= dma_tx_valid;
      in_ready_seen <= dma_tx_ready;
      in_data <= dma_tx_data;
      in_sof <= dma_tx_sof;
      in_eof <= dma_tx_eof;
      in_empty4 <= dma_tx_empty[2];
      in_err <= dma_tx_err;
      in_retx <= dma_tx_retx;
      in_tag <= dma_tx_tag;
    end
  end

  assign in_take = in_valid && in_ready_seen;

  // delay FIFO, one clock gate an entry

  logic [63:0] fifo_data [FIFO_DEPTH];
  logic        fifo_eof [FIFO_DEPTH];
  logic        fifo_empty4 [FIFO_DEPTH];
  logic [3:0]  fifo_write_pointer;
  logic [3:0]  fifo_read_pointer;
  logic [3:0]  fifo_burst_pointer;
  logic [4:0]  fifo_count;
  logic        fifo_read;
  logic        fifo_has_word;
  logic [63:0] head_data;
  logic        head_eof;
  logic        head_empty4;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic entry_clk;

    ere_clock_gate u_gate (
      .clk(clk),
      .enable(in_take && fifo_write_pointer == 4'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [63:0] data;
    logic        eof;
    logic        empty4;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
        eof <= 1'b0;
        empty4 <= 1'b0;
      end else begin
        data <= in_data;
        eof <= in_eof;
        empty4 <= in_eof && in_empty4;
      end
    end

    assign fifo_data[i] = data;
    assign fifo_eof[i] = eof;
    assign fifo_empty4[i] = empty4;
  end

  assign fifo_has_word = fifo_count != '0;
  assign head_data = fifo_data[fifo_read_pointer];
  assign head_eof = fifo_eof[fifo_read_pointer];
  assign head_empty4 = fifo_empty4[fifo_read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_burst_pointer <= 4'd3;
      fifo_count <= '0;
    end else begin
      if (in_take) begin
        fifo_write_pointer <= fifo_write_pointer + 4'd1;
      end
      if (fifo_read) begin
        fifo_read_pointer <= fifo_read_pointer + 4'd1;
        fifo_burst_pointer <= fifo_burst_pointer + 4'd1;
      end
      fifo_count <= fifo_count + 5'(in_take) - 5'(fifo_read);
    end
  end

  // header parse into the frame queue

  function automatic logic [8:0] header_needed(input logic [1:0] frame_class);
    case (frame_class)
      FRAME_XFER: return 9'd4;
      FRAME_RSP: return 9'd5;
      default: return 9'd3;
    endcase
  endfunction

  logic [1:0]  queue_class [QUEUE_DEPTH];
  logic [15:0] queue_key [QUEUE_DEPTH];
  logic        queue_retx [QUEUE_DEPTH];
  logic [3:0]  queue_tag [QUEUE_DEPTH];
  logic        queue_end_sequence [QUEUE_DEPTH];
  logic        queue_conf_req [QUEUE_DEPTH];
  logic [8:0]  queue_words [QUEUE_DEPTH];
  logic        queue_empty4 [QUEUE_DEPTH];
  logic        queue_err [QUEUE_DEPTH];
  logic        queue_eof [QUEUE_DEPTH];
  logic        queue_ready [QUEUE_DEPTH];
  logic        queue_passes [QUEUE_DEPTH];
  logic [1:0]  queue_tail;
  logic [1:0]  queue_head;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic [1:0]  parse_entry;
  logic [8:0]  parse_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_tail <= '0;
      parse_entry <= '0;
      parse_index <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_class[i] <= FRAME_OTHER;
        queue_key[i] <= '0;
        queue_retx[i] <= 1'b0;
        queue_tag[i] <= '0;
        queue_end_sequence[i] <= 1'b0;
        queue_conf_req[i] <= 1'b0;
        queue_words[i] <= '0;
        queue_empty4[i] <= 1'b0;
        queue_err[i] <= 1'b0;
        queue_eof[i] <= 1'b0;
        queue_ready[i] <= 1'b0;
        queue_passes[i] <= 1'b0;
      end
    end else if (in_take) begin
      logic [1:0] entry;
      logic [8:0] index;
      logic [1:0] frame_class;
      entry = in_sof ? queue_tail : parse_entry;
      index = in_sof ? 9'd0 : parse_index;

      // open an entry at the first word
      if (in_sof) begin
        queue_tail <= queue_tail + 2'd1;
        parse_entry <= queue_tail;
        queue_key[entry] <= 16'hFFFF;
        queue_retx[entry] <= in_retx;
        queue_tag[entry] <= in_tag;
        queue_end_sequence[entry] <= 1'b0;
        queue_conf_req[entry] <= 1'b0;
        queue_err[entry] <= 1'b0;
        queue_eof[entry] <= 1'b0;
        queue_empty4[entry] <= 1'b0;
        case (in_data[63:56])
          R_CTL_DATA: queue_class[entry] <= FRAME_DATA;
          R_CTL_XFER_RDY: queue_class[entry] <= FRAME_XFER;
          R_CTL_RSP: queue_class[entry] <= FRAME_RSP;
          default: queue_class[entry] <= FRAME_OTHER;
        endcase
      end

      // decode the header words
      if (index == 9'd1) begin
        queue_end_sequence[entry] <= in_data[51];
        if (in_data[63:56] != TYPE_FCP) begin
          queue_class[entry] <= FRAME_OTHER;
        end
      end
      if (index == 9'd2) begin
        queue_key[entry] <= in_data[47:32];
      end
      if (index == 9'd4) begin
        queue_conf_req[entry] <= in_data[44];
      end

      // count the words
      if (index != 9'h1FF) begin
        parse_index <= index + 9'd1;
      end
      queue_words[entry] <= index + 9'd1;

      // Mark the frame ready for its lookup, or passing without one, from this word's view of the header.
      frame_class = queue_class[entry];
      if (index == 9'd0) begin
        case (in_data[63:56])
          R_CTL_DATA: frame_class = FRAME_DATA;
          R_CTL_XFER_RDY: frame_class = FRAME_XFER;
          R_CTL_RSP: frame_class = FRAME_RSP;
          default: frame_class = FRAME_OTHER;
        endcase
      end else if (index == 9'd1 && in_data[63:56] != TYPE_FCP) begin
        frame_class = FRAME_OTHER;
      end
      queue_ready[entry] <= in_eof || index + 9'd1 >= header_needed(frame_class);
      queue_passes[entry] <= index < 9'd2 || (index == 9'd2 ? in_data[47] : queue_key[entry][15]);
      if (in_eof) begin
        queue_eof[entry] <= 1'b1;
        queue_empty4[entry] <= in_empty4;
        queue_err[entry] <= in_err;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_count <= '0;
    end else begin
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(in_take && in_sof) - 3'(queue_pop);
    end
  end

  // Keep room for the words already on their way, because ready is a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_tx_ready <= 1'b0;
    end else begin
      dma_tx_ready <= init_done
                   && 6'(fifo_count) + 6'd3 <= 6'(FIFO_DEPTH)
                   && 4'(queue_count) + 4'(in_take && in_sof) + 4'd2 <= 4'(QUEUE_DEPTH);
    end
  end

  // frame facts from the queue
  function automatic logic [11:0] payload_bytes(input logic [8:0] words, input logic empty4);
    logic [11:0] total;
    total = {words, 3'd0};
    if (words < 9'd4) begin
      return 12'd0;
    end
    return total - 12'd28 - (empty4 ? 12'd4 : 12'd0);
  endfunction

  function automatic logic [11:0] frame_request_length(input logic eof, input logic [8:0] words, input logic empty4);
    return eof ? payload_bytes(words, empty4) : FULL_PAYLOAD_BYTES;
  endfunction

  function automatic logic [8:0] payload_words(input logic [8:0] words, input logic empty4);
    if (words < 9'd4) begin
      return 9'd0;
    end
    return words - (empty4 ? 9'd4 : 9'd3);
  endfunction

  function automatic context_op_t live_op(input logic [1:0] frame_class, input logic [8:0] words,
                                          input logic eof, input logic err);
    if (eof && err) begin
      return OP_TX_OTHER;
    end
    case (frame_class)
      FRAME_DATA: return OP_TX_DATA;
      FRAME_XFER: return (words >= 9'd4) ? OP_TX_XFER : OP_TX_OTHER;
      FRAME_RSP: return (words >= 9'd5) ? OP_TX_RSP : OP_TX_OTHER;
      default: return OP_TX_OTHER;
    endcase
  endfunction

  // live frames at the queue head (first) and behind it (second)

  logic [1:0]  first_entry;
  logic [1:0]  second_entry;
  logic        first_present;
  logic        second_present;
  logic        first_ready;
  logic        first_passes;
  logic        second_ready;
  logic        second_passes;
  logic        first_xfer;

  assign first_entry = queue_head;
  assign second_entry = queue_head + 2'd1;
  assign first_present = queue_count != '0;
  assign second_present = queue_count >= 3'd2;
  assign first_ready = first_present && queue_ready[first_entry];
  assign first_passes = queue_passes[first_entry];
  assign second_ready = second_present && queue_ready[second_entry];
  assign second_passes = queue_passes[second_entry];
  assign first_xfer = live_op(queue_class[first_entry], queue_words[first_entry], queue_eof[first_entry],
                              queue_err[first_entry]) == OP_TX_XFER;

  // Form the lookup of both frames and choose between them last, to keep the choice off the arithmetic.
  context_op_t first_op;
  context_op_t second_op;
  logic [11:0] first_length;
  logic [11:0] second_length;
  logic [8:0]  first_window_words;
  logic [8:0]  second_window_words;

  assign first_op = live_op(queue_class[first_entry], queue_words[first_entry], queue_eof[first_entry],
                            queue_err[first_entry]);
  assign second_op = live_op(queue_class[second_entry], queue_words[second_entry], queue_eof[second_entry],
                             queue_err[second_entry]);
  assign first_length = frame_request_length(queue_eof[first_entry], queue_words[first_entry], queue_empty4[first_entry]);
  assign second_length = frame_request_length(queue_eof[second_entry], queue_words[second_entry],
                                              queue_empty4[second_entry]);
  assign first_window_words = queue_eof[first_entry]
                            ? payload_words(queue_words[first_entry], queue_empty4[first_entry])
                            : 9'(FULL_PAYLOAD_WORDS);
  assign second_window_words = queue_eof[second_entry]
                             ? payload_words(queue_words[second_entry], queue_empty4[second_entry])
                             : 9'(FULL_PAYLOAD_WORDS);

  // Add the transfer-ready burst end from the head frame's word 3 a byte a cycle, while the frame waits in the FIFO.
  logic [63:0] burst_word;
  logic [31:0] burst_end;
  logic        burst_carry;
  logic [2:0]  burst_phase;
  logic        burst_ready;
  logic [7:0]  burst_offset_byte;
  logic [7:0]  burst_length_byte;
  logic [8:0]  burst_sum;

  assign burst_word = fifo_data[fifo_burst_pointer];
  assign burst_ready = burst_phase == 3'd4;

  // pick this cycle's byte of DATA_RO and BURST_LEN
  always_comb begin
    case (burst_phase[1:0])
      2'd0: begin
        burst_offset_byte = burst_word[39:32];
        burst_length_byte = burst_word[7:0];
      end
      2'd1: begin
        burst_offset_byte = burst_word[47:40];
        burst_length_byte = burst_word[15:8];
      end
      2'd2: begin
        burst_offset_byte = burst_word[55:48];
        burst_length_byte = burst_word[23:16];
      end
      default: begin
        burst_offset_byte = burst_word[63:56];
        burst_length_byte = burst_word[31:24];
      end
    endcase
  end

  assign burst_sum = {1'b0, burst_offset_byte} + {1'b0, burst_length_byte} + 9'(burst_carry);

  // recovery slots held by this port

  logic [MAX_SLOTS-1:0] slot_busy;
  logic [MAX_SLOTS-1:0] done_pending;
  logic [MAX_SLOTS-1:0] done_set;
  logic                 done_pick_valid;
  logic [SLOT_BITS-1:0] done_pick;

  always_comb begin
    done_pick_valid = 1'b0;
    done_pick = '0;
    for (int s = MAX_SLOTS - 1; s >= 0; s--) begin
      if (done_pending[s]) begin
        done_pick_valid = 1'b1;
        done_pick = SLOT_BITS'(s);
      end
    end
  end

  // rewind commands, oldest first

  logic [COMMAND_DEPTH-1:0] command_valid;
  logic [SLOT_BITS-1:0]     command_slot [COMMAND_DEPTH];
  logic [1:0]               command_kind [COMMAND_DEPTH];
  logic [15:0]              command_key [COMMAND_DEPTH];
  logic [37:0]              command_value [COMMAND_DEPTH];
  logic [3:0]               command_tag [COMMAND_DEPTH];
  logic [1:0]               command_head;
  logic [1:0]               command_tail;
  logic [2:0]               command_count;
  logic                     command_push;
  logic                     command_pop;
  logic [COMMAND_DEPTH-1:0] command_cancel;
  logic                     command_wanted;
  logic [1:0]               command_push_kind;
  logic [SLOT_BITS-1:0]     head_slot;
  logic [1:0]               head_kind;
  logic [15:0]              head_key;
  logic [37:0]              head_value;
  logic                     head_present;
  logic                     head_live;
  logic [1:0]               work_index;
  logic                     work_retire;
  logic                     fetch_found;
  logic [1:0]               fetch_index;
  logic                     refetch_load;
  logic                     head_ending;
  logic [9:0]               head_address;
  logic [31:0]              timed_out_by_index;
  logic                     head_timed_out;
  logic [13:0]              rewind_span;
  logic                     link_rewinds_waiting;
  logic [COMMAND_DEPTH-1:0] command_stopped;

  always_comb begin
    command_wanted = 1'b1;
    command_push_kind = COMMAND_WINDOW;
    case (rewind_command.kind)
      RECOVER_WINDOW: command_push_kind = COMMAND_WINDOW;
      RECOVER_XFER_RDY: command_push_kind = COMMAND_XFER;
      RECOVER_REFETCH_DATA: command_push_kind = COMMAND_FETCH_DATA;
      RECOVER_REFETCH_STATUS: command_push_kind = COMMAND_FETCH_STATUS;
      default: command_wanted = 1'b0;
    endcase
  end

  assign command_push = rewind_valid && command_wanted && command_count != 3'(COMMAND_DEPTH);
  assign head_present = command_count != '0;

  // Serve rewinds and transfer-readies from the oldest such command, and refetches from the oldest refetch,
  // so that a rewind never waits behind a refetch request that the DMA has not yet taken.
  always_comb begin
    head_live = 1'b0;
    work_index = command_head;
    fetch_found = 1'b0;
    fetch_index = command_head;
    for (int k = COMMAND_DEPTH - 1; k >= 0; k--) begin
      logic [1:0] index;
      index = command_head + 2'(k);
      if (command_valid[index] && !command_kind[index][1]) begin
        head_live = 1'b1;
        work_index = index;
      end
      if (command_valid[index] && command_kind[index][1]) begin
        fetch_found = 1'b1;
        fetch_index = index;
      end
    end
  end

  assign head_slot = command_slot[work_index];
  assign head_kind = command_kind[work_index];
  assign head_key = command_key[work_index];
  assign head_value = command_value[work_index];
  assign head_address = head_value[37:28];

  // A head command whose slot timer has run out starts no rewind, lookup or transfer-ready frame.
  assign timed_out_by_index = 32'(slot_timed_out);
  assign head_timed_out = timed_out_by_index[head_slot];

  always_comb begin
    link_rewinds_waiting = 1'b0;
    for (int i = 0; i < COMMAND_DEPTH; i++) begin
      if (command_valid[i] && !command_kind[i][1]) begin
        link_rewinds_waiting = 1'b1;
      end
    end
  end

  // Fill the free tail entry with any command, and count it only if it is kept.
  for (genvar i = 0; i < COMMAND_DEPTH; i++) begin : g_command
    logic entry_clk;
    logic [SLOT_BITS-1:0] slot;
    logic [1:0] kind;
    logic [15:0] key;
    logic [37:0] value;
    logic [3:0] tag;

    ere_clock_gate u_gate (
      .clk(clk),
      .enable(rewind_valid && command_count != 3'(COMMAND_DEPTH) && command_tail == 2'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot <= '0;
        kind <= COMMAND_WINDOW;
        key <= '0;
        value <= '0;
        tag <= '0;
      end else begin
        slot <= rewind_command.slot;
        kind <= command_push_kind;
        key <= rewind_command.key;
        tag <= rewind_command.tag;
        if (rewind_command.kind == RECOVER_WINDOW) begin
          value <= {rewind_command.window_address, rewind_command.end_offset[13:0], rewind_command.offset[13:0]};
        end else if (rewind_command.kind == RECOVER_REFETCH_DATA) begin
          value <= {6'd0, rewind_command.offset};
        end else begin
          value <= '0;
        end
      end
    end

    assign command_slot[i] = slot;
    assign command_kind[i] = kind;
    assign command_key[i] = key;
    assign command_value[i] = value;
    assign command_tag[i] = tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= '0;
      command_head <= '0;
      command_tail <= '0;
      command_count <= '0;
    end else begin
      logic [COMMAND_DEPTH-1:0] valid;
      valid = command_valid & ~command_cancel;

      // retire a finished command, and the head once it is empty
      if (work_retire) begin
        valid[work_index] = 1'b0;
      end
      if (refetch_load) begin
        valid[fetch_index] = 1'b0;
      end
      if (command_pop) begin
        command_head <= command_head + 2'd1;
      end

      if (command_push) begin
        valid[command_tail] = 1'b1;
        command_tail <= command_tail + 2'd1;
      end
      command_valid <= valid;
      command_count <= command_count + 3'(command_push) - 3'(command_pop);
    end
  end

  // transfer-ready payload, one at a time

  logic        xfer_busy;
  logic [1:0]  xfer_phase;
  logic        xfer_borrow;
  logic [15:0] xfer_ox_id;
  logic [23:0] xfer_host;
  logic [31:0] xfer_offset;
  logic [31:0] xfer_length;
  logic        xfer_release;
  logic        xfer_cancel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_busy <= 1'b0;
      xfer_phase <= '0;
      xfer_borrow <= 1'b0;
      xfer_ox_id <= '0;
      xfer_host <= '0;
      xfer_offset <= '0;
      xfer_length <= '0;
    end else begin
      // subtract the offset from the burst end in two halves
      if (xfer_phase == 2'd1) begin
        {xfer_borrow, xfer_length[15:0]} <= {1'b0, xfer_length[15:0]} - {1'b0, xfer_offset[15:0]};
        xfer_phase <= 2'd2;
      end
      if (xfer_phase == 2'd2) begin
        xfer_length[31:16] <= xfer_length[31:16] - xfer_offset[31:16] - 16'(xfer_borrow);
        xfer_phase <= 2'd0;
      end
      if (xfer_release || xfer_cancel) begin
        xfer_busy <= 1'b0;
      end
      if (command_push && command_push_kind == COMMAND_XFER) begin
        xfer_busy <= 1'b1;
        xfer_phase <= 2'd1;
        xfer_ox_id <= rewind_command.ox_id;
        xfer_host <= rewind_command.host_id;
        xfer_offset <= rewind_command.offset;
        xfer_length <= rewind_command.end_offset;
      end
    end
  end

  // An SRR is accepted only while one more command fits, so that no command is ever dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewind_space <= 1'b0;
    end else begin
      logic [2:0] count;
      count = command_count + 3'(command_push);
      rewind_space <= count != 3'(COMMAND_DEPTH)
                   && !(xfer_busy || (command_push && command_push_kind == COMMAND_XFER));
    end
  end

  // ends of recoveries that a stop has cut short

  logic [SLOT_BITS-1:0] end_slot [END_DEPTH];
  logic [15:0]          end_key [END_DEPTH];
  logic [13:0]          end_offset [END_DEPTH];
  logic [13:0]          cancel_offset;
  logic [END_BITS-1:0]  end_head;
  logic [END_BITS-1:0]  end_tail;
  logic [END_BITS:0]    end_count;
  logic                 end_push;
  logic                 end_pop;
  logic [RECOVERY_SLOTS-1:0] end_held;
  logic [RECOVERY_SLOTS-1:0] end_waiting;
  logic                 end_result_held;

  // An accepted refetch is always presented, because its exchange moved at the SRR, so a stop leaves every
  // refetch command alone and only ends the recovery.
  always_comb begin
    for (int i = 0; i < COMMAND_DEPTH; i++) begin
      command_stopped[i] = command_valid[i] && !command_kind[i][1] && command_slot[i] == stop_slot;
    end
  end

  // Keep the end of a cancelled window rewind, so that the context goes on from the right offset
  always_comb begin
    cancel_offset = '0;
    for (int i = 0; i < COMMAND_DEPTH; i++) begin
      if (command_stopped[i] && command_kind[i] == COMMAND_WINDOW) begin
        cancel_offset = command_value[i][27:14];
      end
    end
  end

  // Fill the free tail entry with every stop, and count it only when it ends a recovery here.
  for (genvar i = 0; i < END_DEPTH; i++) begin : g_end
    logic entry_clk;
    logic [SLOT_BITS-1:0] slot;
    logic [15:0] key;
    logic [13:0] offset;

    ere_clock_gate u_gate (
      .clk(clk),
      .enable(stop_valid && end_count != (END_BITS+1)'(END_DEPTH) && end_tail == END_BITS'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot <= '0;
        key <= '0;
        offset <= '0;
      end else begin
        slot <= stop_slot;
        key <= stop_key;
        offset <= cancel_offset;
      end
    end

    assign end_slot[i] = slot;
    assign end_key[i] = key;
    assign end_offset[i] = offset;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_head <= '0;
      end_tail <= '0;
      end_count <= '0;
    end else begin
      if (end_push && end_count != (END_BITS+1)'(END_DEPTH)) begin
        end_tail <= end_tail + 1'b1;
      end
      if (end_pop) begin
        end_head <= end_head + 1'b1;
      end
      end_count <= end_count + (END_BITS+1)'(end_push && end_count != (END_BITS+1)'(END_DEPTH)) - (END_BITS+1)'(end_pop);
    end
  end

  // refetch requests, oldest first

  assign refetch_load = fetch_found && (!refetch_valid || refetch_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refetch_valid <= 1'b0;
      refetch_rx_id <= '0;
      refetch_iu <= '0;
      refetch_offset <= '0;
      refetch_tag <= '0;
      refetch_event <= 1'b0;
    end else begin
      refetch_event <= refetch_load;
      if (refetch_load) begin
        refetch_valid <= 1'b1;
        refetch_rx_id <= command_key[fetch_index];
        refetch_iu <= (command_kind[fetch_index] == COMMAND_FETCH_STATUS) ? 2'd2 : 2'd0;
        refetch_offset <= command_value[fetch_index][31:0];
        refetch_tag <= command_tag[fetch_index];
      end else if (refetch_ready) begin
        refetch_valid <= 1'b0;
      end
    end
  end

  // built frame requests, one clock gate an entry

  logic [1:0]  build_kind [BUILD_DEPTH];
  logic [23:0] build_destination [BUILD_DEPTH];
  logic [15:0] build_ox_id [BUILD_DEPTH];
  logic [15:0] build_rx_id [BUILD_DEPTH];
  logic [15:0] build_exchange_ox_id [BUILD_DEPTH];
  logic [15:0] build_exchange_rx_id [BUILD_DEPTH];
  logic [23:0] build_originator [BUILD_DEPTH];
  logic [31:0] build_transfer_count [BUILD_DEPTH];
  logic [2:0]  build_status [BUILD_DEPTH];
  logic [1:0]  build_head;
  logic [1:0]  build_tail;
  logic [2:0]  build_count;
  logic        build_push;
  logic        build_pop;

  assign build_push = build_valid && build_count != 3'(BUILD_DEPTH);

  for (genvar i = 0; i < BUILD_DEPTH; i++) begin : g_build
    logic entry_clk;

    ere_clock_gate u_gate (
      .clk(clk),
      .enable(build_push && build_tail == 2'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [1:0]  kind;
    logic [23:0] destination;
    logic [15:0] ox_id;
    logic [15:0] rx_id;
    logic [15:0] exchange_ox_id;
    logic [15:0] exchange_rx_id;
    logic [23:0] originator;
    logic [31:0] transfer_count;
    logic [2:0]  status;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        kind <= '0;
        destination <= '0;
        ox_id <= '0;
        rx_id <= '0;
        exchange_ox_id <= '0;
        exchange_rx_id <= '0;
        originator <= '0;
        transfer_count <= '0;
        status <= '0;
      end else begin
        kind <= build_request.kind[1:0];
        destination <= build_request.destination_id;
        ox_id <= build_request.ox_id;
        rx_id <= build_request.rx_id;
        exchange_ox_id <= build_request.exchange_ox_id;
        exchange_rx_id <= build_request.exchange_rx_id;
        originator <= build_request.originator_id;
        transfer_count <= build_request.transfer_count;
        status <= build_request.exchange_status[31:29];
      end
    end

    assign build_kind[i] = kind;
    assign build_destination[i] = destination;
    assign build_ox_id[i] = ox_id;
    assign build_rx_id[i] = rx_id;
    assign build_exchange_ox_id[i] = exchange_ox_id;
    assign build_exchange_rx_id[i] = exchange_rx_id;
    assign build_originator[i] = originator;
    assign build_transfer_count[i] = transfer_count;
    assign build_status[i] = status;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_head <= '0;
      build_tail <= '0;
      build_count <= '0;
      build_release <= 1'b0;
    end else begin
      build_release <= build_pop;
      if (build_push) begin
        build_tail <= build_tail + 2'd1;
      end
      if (build_pop) begin
        build_head <= build_head + 2'd1;
      end
      build_count <= build_count + 3'(build_push) - 3'(build_pop);
    end
  end

  // window rewind state

  logic                 rewind_active;
  logic                 rewind_querying;
  logic                 rewind_stopping;
  logic [13:0]          rewind_remaining;
  logic                 rewind_last_issued;
  logic                 resend_outstanding;
  logic [8:0]           resend_frame_final;
  logic                 resend_frame_half;
  logic                 resend_frame_last;
  logic                 prepared_valid;
  logic                 rewind_start;
  logic                 query_done;
  logic                 query_found;
  logic [13:0]          query_bytes;
  logic [8:0]           frame_words_setting;
  logic [11:0]          frame_bytes_setting;
  logic [11:0]          resend_length;
  logic                 resend_wanted;
  logic                 resend_load;
  logic                 resend_ends;
  logic                 resend_stale;
  logic [10:0]          resend_word_count;
  logic                 resend_emitting;
  logic                 resend_finished;
  logic                 resend_frame_last_emitted;

  // clamp the resent frame size to 1 to 264 words
  always_comb begin
    if (port_config.frame_words == '0) begin
      frame_words_setting = 9'd1;
    end else if (port_config.frame_words > 9'(FULL_PAYLOAD_WORDS)) begin
      frame_words_setting = 9'(FULL_PAYLOAD_WORDS);
    end else begin
      frame_words_setting = port_config.frame_words;
    end
  end

  function automatic logic [8:0] resend_final_index(input logic [11:0] length);
    return 9'd2 + 9'((length + 12'd7) >> 3) + (length[2] ? 9'd0 : 9'd1);
  endfunction

  // Size the next resent frame a cycle ahead, and skip the cycle after any change of the range, to keep the request path short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_bytes_setting <= 12'd8;
      resend_length <= '0;
      resend_ends <= 1'b0;
      resend_word_count <= '0;
      resend_stale <= 1'b1;
    end else begin
      frame_bytes_setting <= {frame_words_setting, 3'd0};
      if (14'(frame_bytes_setting) < rewind_remaining) begin
        resend_length <= frame_bytes_setting;
        resend_ends <= 1'b0;
        resend_word_count <= 11'(frame_words_setting);
      end else begin
        resend_length <= 12'(rewind_remaining);
        resend_ends <= 1'b1;
        resend_word_count <= 11'((rewind_remaining + 14'd7) >> 3);
      end
      resend_stale <= rewind_start || query_done || resend_load;
    end
  end

  // header fields for the next regenerated or resent frame

  logic        header_busy;
  logic [15:0] header_key;
  logic [31:0] header_offset;
  logic [15:0] header_seq_cnt;
  logic [7:0]  header_seq_id;
  logic [15:0] header_ox_id;
  logic [23:0] header_host;
  logic [31:0] header_end;

  assign resend_wanted = rewind_active && !rewind_querying && !rewind_stopping && !head_timed_out
                      && rewind_remaining != '0 && !resend_outstanding && !prepared_valid && !header_busy
                      && !resend_stale;

  // context requests

  logic        correction_pending;
  logic [11:0] correction_length;
  logic        correction_abort;
  logic        live_outstanding;
  logic        end_seen;
  logic        request_load;
  logic        request_taken;
  logic        live_wanted_first;
  logic        live_wanted_second;
  logic        live_allowed;
  logic        pick_correction;
  logic        pick_stop_end;
  logic        pick_head_end;
  logic        pick_resend;
  logic        pick_live;
  logic [3:0]  request_op;
  logic [15:0] request_key;
  logic [11:0] request_length;
  logic        request_end_sequence;
  logic        request_conf_req;
  logic        request_retransmission;
  logic [3:0]  request_tag;
  logic [1:0]  request_ticket;
  logic [SLOT_BITS-1:0] end_request_slot;
  logic [13:0] end_request_offset;

  logic [2:0]  first_state;
  logic        first_started;
  logic        first_regen;
  logic        first_window;
  logic [2:0]  second_state;
  logic        second_regen;
  logic        second_window;
  logic        lookup_second;
  logic [11:0] lookup_length;
  logic [8:0]  lookup_words;
  logic        lookup_exact;
  logic        lookup_corrected;
  logic        lookup_end_sequence;

  assign request_taken = context_request_valid && context_request_ready;
  assign request_load = !context_request_valid || context_request_ready;
  assign live_allowed = !link_rewinds_waiting && !rewind_active && !head_ending
                     && !live_outstanding && !correction_pending;

  assign live_wanted_first = live_allowed && first_state == LIVE_OPEN && first_ready && !first_passes
                          && (!first_xfer || burst_ready);
  assign live_wanted_second = live_allowed && second_state == LIVE_OPEN && second_ready && !second_passes
                           && queue_class[second_entry] != FRAME_XFER && !header_busy
                           && first_started && queue_eof[first_entry]
                           && (first_state == LIVE_DISCARD || !first_window || lookup_exact || lookup_corrected);

  assign pick_correction = correction_pending;
  assign pick_stop_end = !pick_correction && end_count != '0;
  assign pick_head_end = !pick_correction && !pick_stop_end && head_ending;
  assign pick_resend = !pick_correction && !pick_stop_end && !pick_head_end && resend_wanted;
  assign pick_live = !pick_correction && !pick_stop_end && !pick_head_end && !pick_resend
                  && (live_wanted_first || live_wanted_second);

  assign resend_load = request_load && pick_resend;
  assign end_pop = request_load && pick_stop_end;

  logic request_clk;

  ere_clock_gate u_request_gate (
    .clk(clk),
    .enable(request_load),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      context_request_valid <= 1'b0;
      request_op <= OP_NONE;
      request_key <= '0;
      request_length <= '0;
      request_end_sequence <= 1'b0;
      request_conf_req <= 1'b0;
      request_retransmission <= 1'b0;
      request_tag <= '0;
      request_ticket <= TICKET_OTHER;
      end_request_slot <= '0;
      end_request_offset <= '0;
    end else begin
      request_length <= '0;
      request_end_sequence <= 1'b0;
      request_conf_req <= 1'b0;
      request_retransmission <= 1'b0;
      request_tag <= '0;
      request_ticket <= TICKET_OTHER;
      if (pick_correction) begin
        request_op <= OP_TX_ABORT;
        request_key <= header_key;
        request_length <= correction_length;
      end else if (pick_stop_end) begin
        request_op <= OP_END_RECOVERY;
        request_key <= end_key[end_head];
        end_request_slot <= end_slot[end_head];
        end_request_offset <= end_offset[end_head];
      end else if (pick_head_end) begin
        request_op <= OP_END_RECOVERY;
        request_key <= head_key;
        end_request_slot <= head_slot;
        end_request_offset <= head_value[27:14];
      end else if (pick_resend) begin
        request_op <= OP_RESEND;
        request_key <= head_key;
        request_length <= resend_length;
        request_end_sequence <= resend_ends;
        request_ticket <= TICKET_RESEND;
      end else begin
        request_ticket <= TICKET_LIVE;
        if (first_state == LIVE_OPEN) begin
          request_op <= first_op;
          request_key <= queue_key[first_entry];
          request_length <= first_length;
          request_end_sequence <= queue_end_sequence[first_entry];
          request_conf_req <= queue_conf_req[first_entry];
          request_retransmission <= queue_retx[first_entry];
          request_tag <= queue_tag[first_entry];
        end else begin
          request_op <= second_op;
          request_key <= queue_key[second_entry];
          request_length <= second_length;
          request_end_sequence <= queue_end_sequence[second_entry];
          request_conf_req <= queue_conf_req[second_entry];
          request_retransmission <= queue_retx[second_entry];
          request_tag <= queue_tag[second_entry];
        end
      end
      context_request_valid <= pick_correction || pick_stop_end || pick_head_end || pick_resend || pick_live;
    end
  end

  always_comb begin
    context_request = '0;
    context_request.op = context_op_t'(request_op);
    context_request.index = request_key[7:0];
    context_request.key = request_key;
    // Drive the offset and aux of a correction or a transfer-ready lookup from registers that hold until the request is taken.
    if (request_op == OP_TX_ABORT) begin
      context_request.offset = header_end;
      if (correction_abort) begin
        context_request.previous_aux = {header_seq_cnt, header_seq_id, 8'h00};
      end else if (lookup_end_sequence) begin
        context_request.previous_aux = {16'd0, header_seq_id + 8'd1, 8'h00};
      end else begin
        context_request.previous_aux = {header_seq_cnt + 16'd1, header_seq_id, 8'h00};
      end
    end else if (request_op == OP_TX_XFER) begin
      context_request.offset = burst_end;
    end else if (request_op == OP_END_RECOVERY) begin
      context_request.offset = 32'(end_request_offset);
      context_request.slot = end_request_slot;
    end
    context_request.length = request_length;
    context_request.end_sequence = request_end_sequence;
    context_request.conf_req = request_conf_req;
    context_request.retransmission = request_retransmission;
    context_request.tag = request_tag;
    context_request.ticket = {2'b00, request_ticket};
  end

  // shift the burst end in a byte a cycle, lowest byte first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_end <= '0;
      burst_carry <= 1'b0;
      burst_phase <= '0;
    end else begin
      if (queue_pop || !first_xfer || first_started) begin
        burst_phase <= 3'd0;
        burst_carry <= 1'b0;
      end else if (!burst_ready) begin
        burst_end <= {burst_sum[7:0], burst_end[31:8]};
        burst_carry <= burst_sum[8];
        burst_phase <= burst_phase + 3'd1;
      end
    end
  end

  // emitter state, used by the bookkeeping below

  logic        emit_active;
  logic [1:0]  emit_source;
  logic [8:0]  emit_index;
  logic        emit_word;
  logic        emit_last;
  logic        advance;
  logic        start_frame;
  logic [1:0]  start_source;
  logic        first_emitting;
  logic        first_done;
  logic        drain_read;
  logic        header_passed;
  logic        xfer_emitting;

  assign first_emitting = emit_active && emit_source == SOURCE_LIVE;
  assign xfer_emitting = emit_active && emit_source == SOURCE_XFER;
  assign header_passed = emit_word && emit_index == 9'd2
                      && ((emit_source == SOURCE_LIVE && first_regen) || emit_source == SOURCE_RESEND);

  // live frame bookkeeping

  logic        live_result;
  logic        resend_result;
  logic        result_to_first;
  logic        result_regen;
  logic        window_commit;
  logic        window_correction;
  logic [11:0] window_correction_length;
  logic [8:0]  window_correction_words;
  logic        window_correction_half;
  logic        window_correction_abort;
  logic        correct_lookup;
  logic [1:0]  lookup_entry;
  logic [9:0]  lookup_short;

  assign live_result = context_result_valid && context_result.ticket == {2'b00, TICKET_LIVE};
  assign resend_result = context_result_valid && context_result.ticket == {2'b00, TICKET_RESEND};
  assign result_to_first = first_state == LIVE_WAIT;
  assign result_regen = context_result.op == OP_TX_DATA && context_result.hit
                     && context_result.found.state == STATE_READ && context_result.tx_action == TX_SEND;

  // commit live FCP_DATA of a READ exchange to the window
  assign window_commit = live_result && result_regen;

  // correct the length of the looked-up frame once its last word has arrived
  assign lookup_entry = lookup_second ? second_entry : first_entry;

  // A frame looked up before its end was asked at 2112 bytes, so it is short by 2140 + 4 x empty4 - 8 x words bytes.
  assign lookup_short = 10'(FULL_PAYLOAD_WORDS * 2 + 7) + 10'(queue_empty4[lookup_entry])
                      - {queue_words[lookup_entry], 1'b0};
  assign correct_lookup = !live_outstanding && !lookup_exact && !lookup_corrected && !correction_pending
                       && (lookup_second ? (second_present && second_state == LIVE_SEND && second_window)
                                         : (first_present && first_state == LIVE_SEND && first_window))
                       && queue_eof[lookup_entry];

  always_comb begin
    window_correction_abort = queue_err[lookup_entry];
    window_correction_words = payload_words(queue_words[lookup_entry], queue_empty4[lookup_entry]);
    window_correction_half = !queue_empty4[lookup_entry];
    window_correction_length = queue_err[lookup_entry] ? lookup_length : {lookup_short, 2'b00};
    window_correction = correct_lookup && (queue_err[lookup_entry] || lookup_short != '0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_pending <= 1'b0;
      correction_length <= '0;
      correction_abort <= 1'b0;
    end else begin
      if (request_load && pick_correction) begin
        correction_pending <= 1'b0;
      end
      if (window_correction) begin
        correction_pending <= 1'b1;
        correction_length <= window_correction_length;
        correction_abort <= window_correction_abort;
      end
    end
  end

  // The header set belongs to one frame at a time, so a lookup waits until the previous header has been sent.
  logic header_load;
  logic header_clk;

  assign header_load = (live_result && result_regen) || resend_result;

  ere_clock_gate u_header_gate (
    .clk(clk),
    .enable(header_load),
    .scan_en(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_busy <= 1'b0;
    end else begin
      if (header_passed) begin
        header_busy <= 1'b0;
      end
      if (header_load) begin
        header_busy <= 1'b1;
      end
    end
  end

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_key <= '0;
      header_offset <= '0;
      header_seq_cnt <= '0;
      header_seq_id <= '0;
      header_ox_id <= '0;
      header_host <= '0;
      header_end <= '0;
    end else begin
      header_key <= context_result.key;
      header_offset <= context_result.found.offset;
      header_seq_cnt <= aux_seq_cnt(context_result.found.aux);
      header_seq_id <= aux_seq_id(context_result.found.aux);
      header_ox_id <= context_result.found.ox_id;
      header_host <= {context_result.found.s_id_high, context_result.found.s_id_low};
      header_end <= context_result.updated.offset;
    end
  end

  // The head frame leaves the queue when its last word leaves the FIFO.
  assign first_done = fifo_read && head_eof;
  assign queue_pop = first_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_state <= LIVE_OPEN;
      first_started <= 1'b0;
      first_regen <= 1'b0;
      first_window <= 1'b0;
      second_state <= LIVE_OPEN;
      second_regen <= 1'b0;
      second_window <= 1'b0;
      lookup_second <= 1'b0;
      lookup_length <= '0;
      lookup_words <= '0;
      lookup_exact <= 1'b0;
      lookup_corrected <= 1'b0;
      lookup_end_sequence <= 1'b0;
      live_outstanding <= 1'b0;
      end_seen <= 1'b0;
    end else begin
      // issue a lookup, or pass a frame that needs none
      if (request_load && pick_live) begin
        live_outstanding <= 1'b1;
        lookup_second <= first_state != LIVE_OPEN;
        lookup_corrected <= 1'b0;
        if (first_state == LIVE_OPEN) begin
          lookup_exact <= queue_eof[first_entry];
          lookup_length <= first_length;
          lookup_words <= first_window_words;
          lookup_end_sequence <= queue_end_sequence[first_entry];
          first_state <= LIVE_WAIT;
        end else begin
          lookup_exact <= queue_eof[second_entry];
          lookup_length <= second_length;
          lookup_words <= second_window_words;
          lookup_end_sequence <= queue_end_sequence[second_entry];
          second_state <= LIVE_WAIT;
        end
      end
      if (first_state == LIVE_OPEN && first_ready && first_passes && !link_rewinds_waiting) begin
        first_state <= LIVE_SEND;
        first_regen <= 1'b0;
        first_window <= 1'b0;
      end
      if (second_state == LIVE_OPEN && second_ready && second_passes && !link_rewinds_waiting) begin
        second_state <= LIVE_SEND;
        second_regen <= 1'b0;
        second_window <= 1'b0;
      end

      // track when a rewind may have ended since the last lookup
      if (request_taken && request_ticket == TICKET_LIVE) begin
        end_seen <= 1'b0;
      end
      if (request_taken && (request_op == OP_END_RECOVERY || (request_op == OP_RESEND && request_end_sequence))) begin
        end_seen <= 1'b1;
      end

      // take a lookup result
      if (live_result) begin
        live_outstanding <= 1'b0;
        if (result_to_first) begin
          first_regen <= result_regen;
          first_window <= result_regen;
          case (context_result.tx_action)
            TX_SEND: first_state <= LIVE_SEND;
            TX_HOLD: first_state <= LIVE_HOLD;
            default: first_state <= LIVE_DISCARD;
          endcase
        end else begin
          second_regen <= result_regen;
          second_window <= result_regen;
          case (context_result.tx_action)
            TX_SEND: second_state <= LIVE_SEND;
            TX_HOLD: second_state <= LIVE_HOLD;
            default: second_state <= LIVE_DISCARD;
          endcase
        end
      end

      // look a held frame up again once a rewind has ended
      if (first_state == LIVE_HOLD && end_seen && !link_rewinds_waiting && !rewind_active && !head_ending) begin
        first_state <= LIVE_OPEN;
      end

      if (correct_lookup) begin
        lookup_corrected <= 1'b1;
      end

      // start sending or draining the head frame
      if ((start_frame && start_source == SOURCE_LIVE) || drain_read) begin
        first_started <= 1'b1;
      end

      // move the second frame up
      if (first_done) begin
        first_started <= start_frame && start_source == SOURCE_LIVE;
        first_state <= second_state;
        first_regen <= second_regen;
        first_window <= second_window;
        lookup_second <= 1'b0;
        if (second_state == LIVE_OPEN && second_ready && second_passes && !link_rewinds_waiting) begin
          first_state <= LIVE_SEND;
          first_regen <= 1'b0;
          first_window <= 1'b0;
        end
        if (request_load && pick_live && !live_wanted_first) begin
          first_state <= LIVE_WAIT;
        end
        if (live_result && !result_to_first) begin
          first_regen <= result_regen;
          first_window <= result_regen;
          case (context_result.tx_action)
            TX_SEND: first_state <= LIVE_SEND;
            TX_HOLD: first_state <= LIVE_HOLD;
            default: first_state <= LIVE_DISCARD;
          endcase
        end
        second_state <= LIVE_OPEN;
        second_regen <= 1'b0;
        second_window <= 1'b0;
      end
    end
  end

  // slot bookkeeping

  logic [MAX_SLOTS-1:0] busy_mask;
  logic [RECOVERY_SLOTS-1:0] head_end_sent;
  logic                 stop_held;
  logic                 stop_at_head;
  logic [15:0]          tag_release_set;
  logic [15:0]          tag_release_pending;

  // A stop for the head command that is running ends it there, any other stop cancels its queued command and ends at once.
  logic [31:0] busy_by_index;
  logic [31:0] done_by_index;
  logic [31:0] ending_by_index;

  // A stop that comes after the head end request of its slot has been picked is ignored, since that request
  // frees the slot. Queued as a second end, it would free the slot again once a new SRR had taken it.
  assign busy_by_index = 32'(slot_busy);
  assign done_by_index = 32'(done_pending);
  assign ending_by_index = 32'(head_end_sent);
  assign stop_held = stop_valid && busy_by_index[stop_slot] && !done_by_index[stop_slot] && !ending_by_index[stop_slot];
  assign stop_at_head = head_live && head_slot == stop_slot
                     && (rewind_active || head_ending || xfer_emitting);
  assign end_push = stop_held && !stop_at_head;

  always_comb begin
    xfer_cancel = 1'b0;
    for (int i = 0; i < COMMAND_DEPTH; i++) begin
      command_cancel[i] = end_push && command_stopped[i];
      if (command_cancel[i] && command_kind[i] == COMMAND_XFER) begin
        xfer_cancel = 1'b1;
      end
    end
  end

  always_comb begin
    done_set = '0;
    if (rewind_valid && !command_wanted) begin
      done_set[rewind_command.slot] = 1'b1;
    end
    if (resend_finished && resend_frame_last_emitted) begin
      done_set[head_slot] = 1'b1;
    end
    // Leave the slot busy when its stop has queued an end request, and let that request free it. The
    // request's done comes too late for the slot to be taken again before the request reaches the context.
    if (live_result && context_result.recovery_ended && !end_result_held) begin
      done_set[context_result.found.slot] = 1'b1;
    end
    if (request_taken && request_op == OP_END_RECOVERY) begin
      done_set[end_request_slot] = 1'b1;
    end
  end

  // mark the slots whose end request is queued
  always_comb begin
    end_result_held = 1'b0;
    for (int i = 0; i < RECOVERY_SLOTS; i++) begin
      end_waiting[i] = end_held[i]
                    || (end_push && end_count != (END_BITS+1)'(END_DEPTH) && stop_slot == SLOT_BITS'(i));
      if (context_result.found.slot == SLOT_BITS'(i)) begin
        end_result_held = end_waiting[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_held <= '0;
    end else begin
      for (int i = 0; i < RECOVERY_SLOTS; i++) begin
        end_held[i] <= end_waiting[i] && !(done_pick_valid && done_pick == SLOT_BITS'(i));
      end
    end
  end

  // mark the slots whose head end request is on its way
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_end_sent <= '0;
    end else begin
      for (int i = 0; i < RECOVERY_SLOTS; i++) begin
        head_end_sent[i] <= (head_end_sent[i] || (request_load && pick_head_end && head_slot == SLOT_BITS'(i)))
                            && !(done_pick_valid && done_pick == SLOT_BITS'(i));
      end
    end
  end

  always_comb begin
    busy_mask = slot_busy;
    if (rewind_valid) begin
      busy_mask[rewind_command.slot] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
      done_pending <= '0;
      done_valid <= 1'b0;
      done_slot <= '0;
    end else begin
      logic [MAX_SLOTS-1:0] busy;
      logic [MAX_SLOTS-1:0] dones;
      busy = slot_busy;
      dones = done_pending | (done_set & busy_mask);

      // raise one done a cycle
      done_valid <= 1'b0;
      if (done_pick_valid) begin
        done_valid <= 1'b1;
        done_slot <= done_pick;
        busy[done_pick] = 1'b0;
        dones[done_pick] = 1'b0;
      end

      // hold a new slot
      if (rewind_valid) begin
        busy[rewind_command.slot] = 1'b1;
      end
      slot_busy <= busy;
      done_pending <= dones;
    end
  end

  // rewind engine on the head command

  logic window_open;
  logic [1:0] window_frames;
  logic rewind_ended;

  assign window_open = window_frames != '0;
  assign rewind_start = head_live && head_kind == COMMAND_WINDOW && !rewind_active && !head_ending
                     && !head_timed_out && !live_outstanding && first_state != LIVE_SEND
                     && second_state != LIVE_SEND && !window_open;
  assign rewind_ended = rewind_active && rewind_stopping && !resend_outstanding && !prepared_valid && !resend_emitting;
  assign xfer_release = xfer_emitting && emit_word && emit_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewind_active <= 1'b0;
      rewind_querying <= 1'b0;
      rewind_stopping <= 1'b0;
      rewind_remaining <= '0;
      rewind_span <= '0;
      rewind_last_issued <= 1'b0;
      resend_outstanding <= 1'b0;
      resend_frame_final <= '0;
      resend_frame_half <= 1'b0;
      resend_frame_last <= 1'b0;
      prepared_valid <= 1'b0;
      head_ending <= 1'b0;
    end else begin
      // Take the head command and ask for its run's bytes. The span fits 14 bits because the range lies in the 8 KB window.
      if (rewind_start) begin
        rewind_span <= head_value[27:14] - head_value[13:0];
        rewind_active <= 1'b1;
        rewind_querying <= 1'b1;
        rewind_stopping <= 1'b0;
        rewind_remaining <= '0;
        rewind_last_issued <= 1'b0;
      end

      // clamp the range to what the window holds
      if (rewind_active && query_done) begin
        rewind_querying <= 1'b0;
        if (!query_found || query_bytes == '0 || rewind_span == '0) begin
          rewind_active <= 1'b0;
          head_ending <= 1'b1;
        end else if (query_bytes < rewind_span) begin
          rewind_remaining <= query_bytes;
        end else begin
          rewind_remaining <= rewind_span;
        end
      end

      // issue one resend lookup a frame
      if (resend_load) begin
        resend_outstanding <= 1'b1;
        resend_frame_final <= resend_final_index(resend_length);
        resend_frame_half <= resend_length[2];
        resend_frame_last <= resend_ends;
        rewind_remaining <= rewind_remaining - 14'(resend_length);
        if (resend_ends) begin
          rewind_last_issued <= 1'b1;
        end
      end
      if (resend_result) begin
        resend_outstanding <= 1'b0;
        prepared_valid <= 1'b1;
      end
      if (start_frame && start_source == SOURCE_RESEND) begin
        prepared_valid <= 1'b0;
      end

      // stop after the frames already looked up
      if (stop_held && stop_at_head && rewind_active && !rewind_last_issued) begin
        rewind_stopping <= 1'b1;
      end
      if (rewind_ended) begin
        rewind_active <= 1'b0;
        rewind_stopping <= 1'b0;
        head_ending <= 1'b1;
      end
      if (resend_finished && resend_frame_last_emitted) begin
        rewind_active <= 1'b0;
      end

      // a transfer-ready frame has left
      if (xfer_release) begin
        head_ending <= 1'b1;
      end
      if (request_load && pick_head_end) begin
        head_ending <= 1'b0;
      end
    end
  end

  assign work_retire = (request_load && pick_head_end) || (resend_finished && resend_frame_last_emitted);
  assign command_pop = head_present && (!command_valid[command_head]
                                        || (work_retire && work_index == command_head)
                                        || (refetch_load && fetch_index == command_head));

  // window reads for the rewind

  logic [9:0]  read_address;
  logic [10:0] reads_allowed;
  logic [10:0] reads_granted;
  logic [1:0]  reads_in_flight;
  logic        read_request;
  logic        read_grant;
  logic        read_data_valid;
  logic [63:0] read_data;
  logic [63:0] prefetch_data [PREFETCH_DEPTH];
  logic [1:0]  prefetch_read_pointer;
  logic [1:0]  prefetch_write_pointer;
  logic [2:0]  prefetch_count;
  logic        prefetch_pop;
  logic        prefetch_push;
  logic        prefetch_has_word;
  logic [63:0] prefetch_head;
  logic        prefetch_bypass;

  assign read_request = reads_allowed != reads_granted && 3'(reads_in_flight) + prefetch_count < 3'(PREFETCH_DEPTH);
  assign prefetch_bypass = prefetch_count == '0 && read_data_valid;
  assign prefetch_has_word = prefetch_count != '0 || read_data_valid;
  assign prefetch_head = prefetch_bypass ? read_data : prefetch_data[prefetch_read_pointer];
  assign prefetch_push = read_data_valid && !(prefetch_bypass && prefetch_pop);

  for (genvar i = 0; i < PREFETCH_DEPTH; i++) begin : g_prefetch
    logic entry_clk;

    ere_clock_gate u_gate (
      .clk(clk),
      .enable(prefetch_push && prefetch_write_pointer == 2'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [63:0] data;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= read_data;
      end
    end

    assign prefetch_data[i] = data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
      reads_allowed <= '0;
      reads_granted <= '0;
      reads_in_flight <= '0;
      prefetch_read_pointer <= '0;
      prefetch_write_pointer <= '0;
      prefetch_count <= '0;
    end else begin
      logic popped;
      if (rewind_start) begin
        read_address <= head_address;
      end else if (read_grant) begin
        read_address <= read_address + 10'd1;
      end

      // Allow the reads of each looked-up frame. Two running counts keep the grant out of the adder.
      if (resend_load) begin
        reads_allowed <= reads_allowed + resend_word_count;
      end
      if (read_grant) begin
        reads_granted <= reads_granted + 11'd1;
      end
      reads_in_flight <= reads_in_flight + 2'(read_grant) - 2'(read_data_valid);

      // queue the read data unless it goes straight out
      popped = prefetch_pop && !prefetch_bypass;
      if (prefetch_push) begin
        prefetch_write_pointer <= prefetch_write_pointer + 2'd1;
      end
      if (popped) begin
        prefetch_read_pointer <= prefetch_read_pointer + 2'd1;
      end
      prefetch_count <= prefetch_count + 3'(prefetch_push) - 3'(popped);
    end
  end

  // merge at frame boundaries

  logic [7:0]  built_seq_id;
  logic [8:0]  emit_final;
  logic        emit_half;
  logic        emit_resend_last;
  logic        emit_boundary;
  logic        build_available;
  logic        xfer_available;
  logic        live_available;
  logic        resend_available;
  logic [1:0]  build_next;

  assign emit_boundary = !emit_active || (emit_word && emit_last);
  assign build_available = build_count > ((emit_active && emit_source == SOURCE_BUILD) ? 3'd1 : 3'd0);
  assign xfer_available = !xfer_emitting && head_live && head_kind == COMMAND_XFER && !head_ending
                       && !head_timed_out && xfer_phase == 2'd0;
  assign live_available = first_emitting
                        ? (second_present && second_state == LIVE_SEND)
                        : (first_present && first_state == LIVE_SEND && !first_started);
  assign resend_available = prepared_valid && !(emit_active && emit_source == SOURCE_RESEND && !emit_last);
  assign build_next = build_pop ? build_head + 2'd1 : build_head;

  always_comb begin
    start_frame = 1'b0;
    start_source = SOURCE_LIVE;
    if (advance && emit_boundary) begin
      if (build_available) begin
        start_frame = 1'b1;
        start_source = SOURCE_BUILD;
      end else if (xfer_available) begin
        start_frame = 1'b1;
        start_source = SOURCE_XFER;
      end else if (live_available) begin
        start_frame = 1'b1;
        start_source = SOURCE_LIVE;
      end else if (resend_available) begin
        start_frame = 1'b1;
        start_source = SOURCE_RESEND;
      end
    end
  end

  // index of the last word of each generated frame
  function automatic logic [8:0] built_final_index(input logic [1:0] kind);
    case (kind)
      2'(BUILD_REC_ACC): return 9'd6;
      2'(BUILD_SRR_ACC): return 9'd3;
      default: return 9'd4;
    endcase
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_active <= 1'b0;
      emit_source <= SOURCE_LIVE;
      emit_index <= '0;
      emit_final <= '0;
      emit_half <= 1'b0;
      emit_resend_last <= 1'b0;
      built_seq_id <= 8'h80;
    end else begin
      if (emit_word) begin
        emit_index <= emit_index + 9'd1;
        if (emit_last) begin
          emit_active <= 1'b0;
        end
      end

      // count the built-frame SEQ_ID after each built frame
      if (emit_word && emit_last && (emit_source == SOURCE_BUILD || emit_source == SOURCE_XFER)) begin
        built_seq_id <= (built_seq_id == 8'hFF) ? 8'h80 : built_seq_id + 8'd1;
      end

      // load the next frame
      if (start_frame) begin
        emit_active <= 1'b1;
        emit_source <= start_source;
        emit_index <= '0;
        case (start_source)
          SOURCE_BUILD: emit_final <= built_final_index(build_kind[build_next]);
          SOURCE_XFER: emit_final <= 9'd4;
          SOURCE_RESEND: begin
            emit_final <= resend_frame_final;
            emit_half <= resend_frame_half;
            emit_resend_last <= resend_frame_last;
          end
          default: emit_final <= '0;
        endcase
      end
    end
  end

  assign build_pop = emit_word && emit_last && emit_source == SOURCE_BUILD;
  assign resend_emitting = emit_active && emit_source == SOURCE_RESEND;
  assign resend_finished = emit_word && emit_last && emit_source == SOURCE_RESEND;
  assign resend_frame_last_emitted = emit_resend_last;

  // word generation

  logic        word_valid;
  logic [63:0] word_data;
  logic        word_sof;
  logic        word_eof;
  logic        word_empty4;
  logic        word_err;
  logic [63:0] generated_payload;
  logic        generated_last;
  logic        generated_crc_only;
  logic [7:0]  generated_r_ctl;
  logic [7:0]  generated_type;
  logic [23:0] generated_f_ctl;
  logic [23:0] generated_d_id;
  logic [15:0] generated_ox_id;
  logic [15:0] generated_rx_id;
  logic [31:0] generated_parameter;
  logic [15:0] generated_seq_cnt;
  logic [7:0]  generated_seq_id;
  logic [8:0]  payload_index;
  logic [1:0]  head_build_kind;

  assign head_build_kind = build_kind[build_head];
  assign payload_index = emit_index - 9'd3;
  assign generated_last = emit_index == emit_final;

  // header fields of the generated frames
  always_comb begin
    generated_r_ctl = R_CTL_ELS_REPLY;
    generated_type = TYPE_ELS;
    generated_f_ctl = 24'h990000;
    generated_d_id = build_destination[build_head];
    generated_ox_id = build_ox_id[build_head];
    generated_rx_id = build_rx_id[build_head];
    generated_parameter = '0;
    generated_seq_cnt = '0;
    generated_seq_id = built_seq_id;
    case (emit_source)
      SOURCE_BUILD: begin
        if (head_build_kind == 2'(BUILD_SRR_ACC) || head_build_kind == 2'(BUILD_SRR_RJT)) begin
          generated_r_ctl = R_CTL_FC4_LS_REPLY;
          generated_type = TYPE_FCP;
        end
      end
      SOURCE_XFER: begin
        generated_r_ctl = R_CTL_XFER_RDY;
        generated_type = TYPE_FCP;
        generated_f_ctl = 24'h890000;
        generated_d_id = xfer_host;
        generated_ox_id = xfer_ox_id;
        generated_rx_id = head_key;
      end
      default: begin
        generated_r_ctl = R_CTL_DATA;
        generated_type = TYPE_FCP;
        generated_f_ctl = emit_resend_last ? 24'h880008 : 24'h800008;
        generated_d_id = header_host;
        generated_ox_id = header_ox_id;
        generated_rx_id = head_key;
        generated_parameter = header_offset;
        generated_seq_cnt = header_seq_cnt;
        generated_seq_id = header_seq_id;
      end
    endcase
  end

  // payload of the built frames
  always_comb begin
    generated_payload = '0;
    generated_crc_only = 1'b0;
    case (emit_source)
      SOURCE_BUILD: begin
        case (head_build_kind)
          2'(BUILD_REC_ACC): begin
            case (payload_index)
              9'd0: generated_payload = {32'h02000000, build_exchange_ox_id[build_head], build_exchange_rx_id[build_head]};
              9'd1: generated_payload = {8'h00, build_originator[build_head], 8'h00, port_config.port_id};
              9'd2: generated_payload = {build_transfer_count[build_head], build_status[build_head], 29'd0};
              default: generated_crc_only = 1'b1;
            endcase
          end
          2'(BUILD_REC_RJT): begin
            if (payload_index == 9'd0) begin
              generated_payload = {32'h01000000, 32'h00031F00};
            end else begin
              generated_crc_only = 1'b1;
            end
          end
          2'(BUILD_SRR_RJT): begin
            if (payload_index == 9'd0) begin
              generated_payload = {32'h01000000, 32'h00092A00};
            end else begin
              generated_crc_only = 1'b1;
            end
          end
          default: generated_payload = {32'h02000000, 32'h00000000};
        endcase
      end
      SOURCE_XFER: begin
        if (payload_index == 9'd0) begin
          generated_payload = {xfer_offset, xfer_length};
        end
      end
      default: begin
        generated_payload = prefetch_head;
        generated_crc_only = generated_last && !emit_half;
      end
    endcase
  end

  // pick the word for this cycle
  always_comb begin
    word_valid = 1'b0;
    word_data = '0;
    word_sof = 1'b0;
    word_eof = 1'b0;
    word_empty4 = 1'b0;
    word_err = 1'b0;
    emit_word = 1'b0;
    emit_last = 1'b0;
    fifo_read = 1'b0;
    prefetch_pop = 1'b0;
    if (emit_active && emit_source == SOURCE_LIVE) begin
      word_data = head_data;
      if (first_regen && emit_index == 9'd1) begin
        word_data[31:24] = header_seq_id;
        word_data[15:0] = header_seq_cnt;
        word_data[35] = 1'b1;
      end
      if (first_regen && emit_index == 9'd2) begin
        word_data[31:0] = header_offset;
      end
      word_sof = emit_index == 9'd0;
      word_eof = head_eof;
      word_empty4 = head_empty4;
      word_err = queue_err[first_entry];
      if (advance && fifo_has_word) begin
        word_valid = 1'b1;
        emit_word = 1'b1;
        emit_last = head_eof;
        fifo_read = 1'b1;
      end
    end else if (emit_active) begin
      case (emit_index)
        9'd0: word_data = {generated_r_ctl, generated_d_id, 8'h00, port_config.port_id};
        9'd1: word_data = {generated_type, generated_f_ctl, generated_seq_id, 8'h00, generated_seq_cnt};
        9'd2: word_data = {generated_ox_id, generated_rx_id, generated_parameter};
        default: word_data = generated_crc_only ? 64'h0 : generated_payload;
      endcase
      word_sof = emit_index == 9'd0;
      word_eof = generated_last;
      word_empty4 = generated_last && generated_crc_only;
      if (advance) begin
        if (emit_source == SOURCE_RESEND && emit_index >= 9'd3 && !generated_crc_only) begin
          word_valid = prefetch_has_word;
          prefetch_pop = prefetch_has_word;
        end else begin
          word_valid = 1'b1;
        end
        emit_word = word_valid;
        emit_last = generated_last;
      end
    end

    // discard a frame by reading it out of the FIFO
    drain_read = 1'b0;
    if (!first_emitting && first_present && first_state == LIVE_DISCARD && fifo_has_word) begin
      drain_read = 1'b1;
      fifo_read = 1'b1;
    end
  end

  // window writes of live payload

  logic window_write;
  logic window_write_half;
  logic window_frame_end;
  logic window_frame_abort;

  assign window_write = first_emitting && emit_word && first_window && emit_index >= 9'd3 && !head_empty4;
  assign window_write_half = head_eof && !head_empty4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_frame_end <= 1'b0;
      window_frame_abort <= 1'b0;
      window_frames <= '0;
    end else begin
      window_frame_end <= first_emitting && emit_word && emit_last && first_window;
      window_frame_abort <= queue_err[first_entry];
      window_frames <= window_frames + 2'(window_commit) - 2'(window_frame_end);
    end
  end

  // Commit to the window a cycle after the result, from the header set that holds the same fields, to keep the result off the run table.
  logic window_commit_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_commit_taken <= 1'b0;
    end else begin
      window_commit_taken <= window_commit;
    end
  end

  ere_window u_window (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .announce_valid(window_commit),
    .announce_key(context_result.key),
    .announce_offset(context_result.found.offset),
    .commit_valid(window_commit_taken),
    .commit_key(header_key),
    .commit_offset(header_offset),
    .commit_end(header_end),
    .commit_half(lookup_exact && lookup_length[2]),
    .commit_words(lookup_words),
    .commit_exact(lookup_exact),
    .length_known(correct_lookup),
    .correction_valid(window_correction),
    .correction_length(window_correction_length),
    .correction_words(window_correction_words),
    .correction_half(window_correction_half),
    .correction_abort(window_correction_abort),
    .write_valid(window_write),
    .write_half(window_write_half),
    .write_data(head_data),
    .frame_end_valid(window_frame_end),
    .frame_end_abort(window_frame_abort),
    .read_valid(read_request),
    .read_address(read_address),
    .read_grant(read_grant),
    .read_data_valid(read_data_valid),
    .read_data(read_data),
    .query_valid(rewind_start),
    .query_key(head_key),
    .query_address(head_address),
    .query_done(query_done),
    .query_found(query_found),
    .query_bytes(query_bytes),
    .check_valid(check_valid),
    .check_key(check_key),
    .check_offset(check_offset),
    .check_inside(check_inside),
    .check_run_end(check_run_end),
    .check_address(check_address)
  );

  // emit register

  logic        emit_valid_q;
  logic [63:0] emit_data_q;
  logic        emit_sof_q;
  logic        emit_eof_q;
  logic        emit_empty4_q;
  logic        emit_err_q;
  logic [1:0]  emit_bytes_q;

  logic emit_clk;

  ere_clock_gate u_emit_gate (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .gated_clk(emit_clk)
  );

  always_ff @(posedge emit_clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_valid_q <= 1'b0;
      emit_data_q <= '0;
      emit_sof_q <= 1'b0;
      emit_eof_q <= 1'b0;
      emit_empty4_q <= 1'b0;
      emit_err_q <= 1'b0;
      emit_bytes_q <= BYTES_NONE;
    end else begin
      emit_valid_q <= word_valid;
      emit_data_q <= word_data;
      emit_sof_q <= word_sof;
      emit_eof_q <= word_eof;
      emit_empty4_q <= word_eof && word_empty4;
      emit_err_q <= word_eof && word_err;
      if (word_eof) begin
        emit_bytes_q <= word_empty4 ? BYTES_NONE : BYTES_UPPER;
      end else begin
        emit_bytes_q <= BYTES_ALL;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_frame_event <= 1'b0;
      resent_frame_event <= 1'b0;
    end else begin
      tx_frame_event <= advance && word_valid && word_eof;
      resent_frame_event <= advance && word_valid && word_eof && emit_source == SOURCE_RESEND;
    end
  end

  // CRC over the emit register, placed after the last data byte

  logic [31:0] crc;
  logic [31:0] crc_bytes;
  logic [63:0] final_word;
  logic        push;

  ere_crc32 u_crc (
    .clk(clk),
    .rst_n(rst_n),
    .advance(push),
    .word_start(emit_sof_q),
    .word_bytes(emit_bytes_q),
    .word_data(emit_data_q),
    .crc(crc)
  );

  // Send the CRC value lowest byte first, as the Ethernet FCS goes, although frame bytes are big-endian in a word.
  assign crc_bytes = {crc[7:0], crc[15:8], crc[23:16], crc[31:24]};

  always_comb begin
    final_word = emit_data_q;
    if (emit_eof_q && emit_empty4_q) begin
      final_word = {crc_bytes, 32'h0};
    end else if (emit_eof_q) begin
      final_word[31:0] = crc_bytes;
    end
  end

  // link_tx output register and skid

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_sof;
  logic        skid_eof;
  logic        skid_empty4;
  logic        skid_err;
  logic        output_free;

  assign advance = !skid_valid;
  assign push = advance && emit_valid_q;

  // The link's ready selects the output register's next word, since the protocol needs it in the same cycle.
  assign output_free = !link_tx_valid || link_tx_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_tx_valid <= 1'b0;
      link_tx_data <= '0;
      link_tx_sof <= 1'b0;
      link_tx_eof <= 1'b0;
      link_tx_empty <= '0;
      link_tx_err <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_sof <= 1'b0;
      skid_eof <= 1'b0;
      skid_empty4 <= 1'b0;
      skid_err <= 1'b0;
    end else begin
      if (output_free) begin
        if (skid_valid) begin
          link_tx_valid <= 1'b1;
          link_tx_data <= skid_data;
          link_tx_sof <= skid_sof;
          link_tx_eof <= skid_eof;
          link_tx_empty <= skid_empty4 ? 3'd4 : 3'd0;
          link_tx_err <= skid_err;
          skid_valid <= 1'b0;
        end else begin
          link_tx_valid <= push;
          link_tx_data <= final_word;
          link_tx_sof <= emit_sof_q;
          link_tx_eof <= emit_eof_q;
          link_tx_empty <= emit_empty4_q ? 3'd4 : 3'd0;
          link_tx_err <= emit_err_q;
        end
      end else if (push) begin
        skid_valid <= 1'b1;
        skid_data <= final_word;
        skid_sof <= emit_sof_q;
        skid_eof <= emit_eof_q;
        skid_empty4 <= emit_empty4_q;
        skid_err <= emit_err_q;
      end
    end
  end

  // refetch tags
  // Free a tag only once the context has decided its marked frame, because a frame that waits in the queue
  // would otherwise meet a newer request that had taken the same tag.

  always_comb begin
    tag_release_set = '0;

    // a marked frame has been looked up, or has passed without a lookup
    if (live_result && context_result.tx_action != TX_HOLD && queue_retx[lookup_entry]) begin
      tag_release_set[queue_tag[lookup_entry]] = 1'b1;
    end
    if (first_done && queue_passes[first_entry] && queue_retx[first_entry]) begin
      tag_release_set[queue_tag[first_entry]] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_release_pending <= '0;
      tag_release_valid <= 1'b0;
      tag_release <= '0;
    end else begin
      logic [15:0] pending;
      logic [3:0] pick;
      pending = tag_release_pending;
      pick = '0;
      tag_release_valid <= 1'b0;

      // release the lowest waiting tag
      for (int t = 15; t >= 0; t--) begin
        if (pending[t]) begin
          pick = 4'(t);
        end
      end
      if (pending != '0) begin
        tag_release_valid <= 1'b1;
        tag_release <= pick;
        pending[pick] = 1'b0;
      end
      tag_release_pending <= pending | tag_release_set;
    end
  end

  // Check that the queues sized by rewind_space, the build count and the stop rate never overflow, and that the
  // window holds the whole range of every accepted window rewind when the rewind starts.
  always_ff @(posedge clk) begin
    a_rewind_range: assert (!(rewind_active && query_done && (!query_found || query_bytes < rewind_span)))
      else $error("window rewind started without its whole range in the window");
    a_command_room: assert (!(rewind_valid && command_wanted && command_count == 3'(COMMAND_DEPTH)))
      else $error("rewind command arrived with the command queue full");
    a_transfer_room: assert (!(rewind_valid && rewind_command.kind == RECOVER_XFER_RDY
                               && xfer_busy && !xfer_release && !xfer_cancel))
      else $error("transfer-ready command arrived while another is pending");
    a_end_room: assert (!(end_push && end_count == (END_BITS+1)'(END_DEPTH)))
      else $error("stop arrived with the end queue full");
    a_build_room: assert (!(build_valid && build_count == 3'(BUILD_DEPTH)))
      else $error("build request arrived with the build queue full");
  end

endmodule
