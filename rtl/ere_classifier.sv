// Header classifier

module ere_classifier
  import ere_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,
  input  global_config_t global_config,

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

  // context requests
  output logic request_valid,
  output context_request_t request,
  input  logic request_ready,
  output logic srr_flag,
  input  logic build_credit,
  input  logic result_valid,
  input  verdict_t result_verdict,
  input  logic [15:0] result_rx_id,
  input  logic [2:0] result_ticket,

  // events
  output logic srr_end,
  output logic rx_frame,
  output logic frame_error
);

  localparam int WORDS = 16;
  localparam int ENDS = 8;

  typedef struct packed {
    logic [7:0] r_ctl;
    logic [23:0] s_id;
    frame_class_t frame_class;
    logic els_request;
    logic fc4_request;
    logic [15:0] ox_id;
    logic [15:0] rx_id;
    logic [31:0] relative_offset;
    logic [15:0] payload_ox_id;
    logic [15:0] payload_rx_id;
    logic [31:0] srr_offset;
    logic [7:0] srr_r_ctl;
    logic read_data;
    logic write_data;
  } header_t;

  typedef struct packed {
    logic [63:0] data;
    logic sof;
    logic [2:0] empty;
  } word_t;

  typedef struct packed {
    frame_class_t frame_class;
    verdict_t verdict;
    logic [15:0] rx_id;
    logic pending;
  } frame_end_t;

  typedef struct packed {
    logic valid;
    logic build;
    logic srr;
    context_request_t request;
  } slot_t;

  // pin registers
  logic pin_valid;
  logic [63:0] pin_data;
  logic pin_sof;
  logic pin_eof;
  logic [2:0] pin_empty;
  logic pin_err;
  logic ready_seen;

  // frame decode
  logic word_valid;
  logic in_frame;
  logic [8:0] count;
  logic [8:0] index;
  logic take_word;
  logic stray_word;
  logic cut_frame;
  logic frame_done;
  header_t header;
  header_t base;
  header_t next;
  logic has_payload;
  logic has_bytes_8_11;
  logic has_bytes_12_15;
  logic truncated;
  logic bad;
  logic [11:0] payload_length;
  logic [7:0] hash_index;
  logic [7:0] originator_index;
  logic payload_key_usable;
  logic make_request;
  context_request_t new_request;
  frame_end_t new_end;
  frame_end_t cut_end;
  logic srr_active;
  logic srr_start;
  logic srr_active_next;
  logic srr_flag_next;

  // request slots
  slot_t first;
  slot_t second;
  slot_t first_next;
  slot_t second_next;
  logic request_taken;

  // delay buffer
  word_t words [WORDS];
  logic [WORDS-1:0] word_eof;
  logic [WORDS-1:0] word_err;
  logic [3:0] word_write;
  logic [3:0] word_read;
  logic [4:0] word_count;
  logic [4:0] word_count_next;
  frame_end_t ends [ENDS];
  logic [2:0] end_write;
  logic [2:0] end_read;
  logic [3:0] end_count;
  logic [3:0] end_count_next;
  logic [1:0] end_pushes;
  logic head_eof;
  logic can_pop;
  logic load_output;
  logic pop;

  // register the link stream at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_data <= '0;
      pin_sof <= 1'b0;
      pin_eof <= 1'b0;
      pin_empty <= '0;
      pin_err <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      pin_valid <= link_rx_valid;
      pin_data <= link_rx_data;
      pin_sof <= link_rx_sof;
      pin_eof <= link_rx_eof;
      pin_empty <= link_rx_empty;
      pin_err <= link_rx_err;
      ready_seen <= link_rx_ready;
    end
  end

  assign word_valid = pin_valid && ready_seen;

  // place the word in its frame
  assign index = pin_sof ? 9'd0 : count;
  assign take_word = word_valid && (pin_sof || in_frame);
  assign stray_word = word_valid && !pin_sof && !in_frame;
  assign cut_frame = word_valid && pin_sof && in_frame;
  assign frame_done = take_word && pin_eof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      count <= '0;
      header <= '0;
    end else if (take_word) begin
      in_frame <= !pin_eof;
      count <= index == 9'd511 ? index : index + 9'd1;
      header <= next;
    end
  end

  // decode the header and payload fields
  always_comb begin
    base = header;
    if (pin_sof) begin
      base = '0;
      base.rx_id = RX_ID_UNASSIGNED;
    end
    next = base;
    has_payload = !(pin_eof && pin_empty == 3'd4);
    if (index == 9'd0) begin
      next.r_ctl = pin_data[63:56];
      next.s_id = pin_data[23:0];
    end
    if (index == 9'd1 && pin_data[63:56] == TYPE_FCP) begin
      case (base.r_ctl)
        R_CTL_CMND: next.frame_class = CLASS_CMND;
        R_CTL_DATA: next.frame_class = CLASS_DATA;
        R_CTL_XFER_RDY: next.frame_class = CLASS_XFER_RDY;
        R_CTL_RSP: next.frame_class = CLASS_RSP;
        R_CTL_CONF: next.frame_class = CLASS_CONF;
        default: next.frame_class = CLASS_OTHER;
      endcase
      next.fc4_request = base.r_ctl == R_CTL_FC4_LS_REQUEST;
    end
    if (index == 9'd1 && pin_data[63:56] == TYPE_ELS) begin
      next.els_request = base.r_ctl == R_CTL_ELS_REQUEST;
    end
    if (index == 9'd2) begin
      next.ox_id = pin_data[63:48];
      next.rx_id = pin_data[47:32];
      next.relative_offset = pin_data[31:0];
    end
    if (index == 9'd3 && has_payload && base.els_request && pin_data[63:56] == COMMAND_REC) begin
      next.frame_class = CLASS_REC;
    end
    if (index == 9'd3 && has_payload && base.fc4_request && pin_data[63:56] == COMMAND_SRR) begin
      next.frame_class = CLASS_SRR;
      next.payload_ox_id = pin_data[31:16];
      next.payload_rx_id = pin_data[15:0];
    end
    if (index == 9'd4) begin
      next.read_data = pin_data[33];
      next.write_data = pin_data[32];
      next.srr_offset = pin_data[63:32];
      next.srr_r_ctl = pin_data[31:24];
    end
    if (index == 9'd4 && base.frame_class == CLASS_REC) begin
      next.payload_ox_id = pin_data[63:48];
      next.payload_rx_id = pin_data[47:32];
    end
  end

  // judge the frame at its last word
  assign has_bytes_8_11 = index > 9'd4 || (index == 9'd4 && pin_empty == 3'd0);
  assign has_bytes_12_15 = index > 9'd4;

  always_comb begin
    truncated = index < 9'd3;
    if ((next.frame_class == CLASS_CMND || next.frame_class == CLASS_REC) && !has_bytes_8_11) begin
      truncated = 1'b1;
    end
    if (next.frame_class == CLASS_SRR && !has_bytes_12_15) begin
      truncated = 1'b1;
    end
  end

  assign bad = pin_err || truncated;
  assign payload_length = {index[8:0] - 9'd3, 3'd0} + (pin_empty == 3'd0 ? 12'd4 : 12'd0);
  assign hash_index = next.ox_id[7:0] ^ next.ox_id[15:8] ^ next.s_id[7:0];
  assign originator_index = next.payload_ox_id[7:0] ^ next.payload_ox_id[15:8] ^ next.s_id[7:0];

  // A REC or SRR naming an untracked RX_ID other than 0xFFFF passes to the DMA unanswered.
  assign payload_key_usable = next.payload_rx_id == RX_ID_UNASSIGNED || !next.payload_rx_id[15];

  // form the context request of a good frame
  always_comb begin
    make_request = 1'b0;
    new_request = '0;
    new_request.ticket = {1'b0, end_write};
    new_request.key = next.rx_id;
    new_request.index = next.rx_id[7:0];
    new_request.s_id = next.s_id;
    new_request.ox_id = next.ox_id;
    new_request.request_ox_id = next.ox_id;
    new_request.request_rx_id = next.rx_id;
    new_request.offset = next.relative_offset;
    new_request.length = payload_length;
    new_request.read_data = next.read_data;
    new_request.write_data = next.write_data;
    new_end.frame_class = next.frame_class;
    new_end.verdict = bad ? VERDICT_DROP : VERDICT_DELIVER;
    new_end.rx_id = next.rx_id;
    new_end.pending = 1'b0;
    case (next.frame_class)
      CLASS_CMND: begin
        if (next.read_data && next.write_data) begin
          new_end.rx_id = RX_ID_UNASSIGNED;
        end else begin
          make_request = 1'b1;
          new_request.op = OP_OPEN;
          new_request.index = hash_index;
        end
      end
      CLASS_DATA: begin
        make_request = !next.rx_id[15];
        new_request.op = OP_RX_DATA;
      end
      CLASS_CONF: begin
        make_request = !next.rx_id[15];
        new_request.op = OP_RX_CONF;
      end
      CLASS_REC: begin
        make_request = global_config.rec_enable && payload_key_usable;
        new_request.op = OP_REC;
      end
      CLASS_SRR: begin
        make_request = global_config.srr_enable && payload_key_usable;
        new_request.op = OP_SRR;
      end
      default: begin
        make_request = 1'b0;
      end
    endcase
    if (next.frame_class == CLASS_REC || next.frame_class == CLASS_SRR) begin
      new_request.key = next.payload_rx_id;
      new_request.by_originator = next.payload_rx_id == RX_ID_UNASSIGNED;
      new_request.index = new_request.by_originator ? originator_index : next.payload_rx_id[7:0];
      new_request.ox_id = next.payload_ox_id;
      new_request.offset = next.srr_offset;
      new_request.iu_r_ctl = next.srr_r_ctl;
      if (make_request) begin
        new_end.rx_id = next.payload_rx_id;
      end
    end
    if (bad) begin
      make_request = 1'b0;
    end
    if (make_request) begin
      new_end.pending = 1'b1;
    end
  end

  // close a frame cut short by the next start
  always_comb begin
    cut_end.frame_class = header.frame_class;
    cut_end.verdict = VERDICT_DROP;
    cut_end.rx_id = header.rx_id;
    cut_end.pending = 1'b0;
  end

  // hold requests until the context takes them
  assign request_valid = first.valid && (!first.build || build_credit);
  assign request = first.request;
  assign request_taken = request_valid && request_ready;

  always_comb begin
    first_next = request_taken ? second : first;
    second_next = request_taken ? '0 : second;
    if (frame_done && make_request) begin
      if (!first_next.valid) begin
        first_next.valid = 1'b1;
        first_next.build = new_request.op == OP_REC || new_request.op == OP_SRR;
        first_next.srr = new_request.op == OP_SRR;
        first_next.request = new_request;
      end else begin
        second_next.valid = 1'b1;
        second_next.build = new_request.op == OP_REC || new_request.op == OP_SRR;
        second_next.srr = new_request.op == OP_SRR;
        second_next.request = new_request;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= '0;
      second <= '0;
    end else begin
      first <= first_next;
      second <= second_next;
    end
  end

  // flag an SRR at its first payload word
  assign srr_start = take_word && index == 9'd3 && !pin_eof && next.frame_class == CLASS_SRR && global_config.srr_enable
                   && payload_key_usable;

  always_comb begin
    srr_active_next = srr_active;
    if (srr_start) begin
      srr_active_next = 1'b1;
    end
    if (frame_done || cut_frame) begin
      srr_active_next = 1'b0;
    end
  end

  // The flag rises only when the SRR owns a build credit and no older request waits, and the
  // SRR's last word is held off until then, so the SRR always finds C0 free of ordinary reads.
  always_comb begin
    srr_flag_next = srr_flag;
    if (srr_active_next && !srr_flag && build_credit && !first.valid && !second.valid) begin
      srr_flag_next = 1'b1;
    end
    if (request_taken && first.srr) begin
      srr_flag_next = 1'b0;
    end
    if ((frame_done && !make_request && srr_active) || (cut_frame && srr_active)) begin
      srr_flag_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      srr_active <= 1'b0;
      srr_flag <= 1'b0;
    end else begin
      srr_active <= srr_active_next;
      srr_flag <= srr_flag_next;
    end
  end

  assign srr_end = frame_done && make_request && next.frame_class == CLASS_SRR;

  // fill the delay buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < WORDS; i++) begin
        words[i] <= '0;
      end
      word_eof <= '0;
      word_err <= '0;
      word_write <= '0;
    end else begin
      if (cut_frame) begin
        word_eof[word_write - 4'd1] <= 1'b1;
        word_err[word_write - 4'd1] <= 1'b1;
      end
      if (take_word) begin
        words[word_write].data <= pin_data;
        words[word_write].sof <= pin_sof;
        words[word_write].empty <= pin_eof ? pin_empty : 3'd0;
        word_eof[word_write] <= pin_eof;
        word_err[word_write] <= pin_eof && bad;
        word_write <= word_write + 4'd1;
      end
    end
  end

  // record each frame end in arrival order
  assign end_pushes = 2'(cut_frame) + 2'(frame_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < ENDS; i++) begin
        ends[i] <= '0;
      end
      end_write <= '0;
    end else begin
      if (result_valid) begin
        ends[result_ticket].verdict <= result_verdict;
        ends[result_ticket].rx_id <= result_rx_id;
        ends[result_ticket].pending <= 1'b0;
      end
      if (cut_frame) begin
        ends[end_write] <= cut_end;
      end
      if (frame_done && cut_frame) begin
        ends[end_write + 3'd1] <= new_end;
      end else if (frame_done) begin
        ends[end_write] <= new_end;
      end
      end_write <= end_write + 3'(end_pushes);
    end
  end

  // release a word once its frame end is known
  assign head_eof = word_eof[word_read];
  assign load_output = !dma_rx_valid || dma_rx_ready;

  // A word that is not a last word waits for the next word, because a start of frame can still
  // turn it into the last word of a truncated frame.
  always_comb begin
    if (word_count == 5'd0) begin
      can_pop = 1'b0;
    end else if (head_eof) begin
      can_pop = end_count != 4'd0 && !ends[end_read].pending;
    end else begin
      can_pop = word_count > 5'd1;
    end
  end

  assign pop = can_pop && load_output;
  assign word_count_next = word_count + 5'(take_word) - 5'(pop);
  assign end_count_next = end_count + 4'(end_pushes) - 4'(pop && head_eof);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_read <= '0;
      word_count <= '0;
      end_read <= '0;
      end_count <= '0;
    end else begin
      word_count <= word_count_next;
      end_count <= end_count_next;
      if (pop) begin
        word_read <= word_read + 4'd1;
      end
      if (pop && head_eof) begin
        end_read <= end_read + 3'd1;
      end
    end
  end

  // drive the DMA stream from its output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_rx_valid <= 1'b0;
      dma_rx_data <= '0;
      dma_rx_sof <= 1'b0;
      dma_rx_eof <= 1'b0;
      dma_rx_empty <= '0;
      dma_rx_err <= 1'b0;
      dma_rx_class <= '0;
      dma_rx_verdict <= '0;
      dma_rx_rx_id <= '0;
    end else if (load_output) begin
      dma_rx_valid <= can_pop;
      dma_rx_data <= words[word_read].data;
      dma_rx_sof <= words[word_read].sof;
      dma_rx_eof <= head_eof;
      dma_rx_empty <= words[word_read].empty;
      dma_rx_err <= word_err[word_read];
      dma_rx_class <= head_eof ? ends[end_read].frame_class : 4'd0;
      dma_rx_verdict <= head_eof ? ends[end_read].verdict : 2'd0;
      dma_rx_rx_id <= head_eof ? ends[end_read].rx_id : 16'd0;
    end
  end

  // Ready is a register, so it keeps room for the two words that may still arrive after it
  // falls, and each of them can close up to two frames.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_rx_ready <= 1'b0;
    end else begin
      link_rx_ready <= init_done && word_count_next <= 5'(WORDS - 2) && end_count_next <= 4'(ENDS - 4) && !second_next.valid && !(srr_active_next && !srr_flag_next);
    end
  end

  // report good and bad frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_frame <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      rx_frame <= frame_done && !bad;
      frame_error <= (frame_done && bad) || cut_frame || stray_word;
    end
  end

endmodule
