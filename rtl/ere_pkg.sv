// Shorelark-ERE shared types

package ere_pkg;

  // sizes
  localparam int CONTEXTS = 256;
  localparam int WINDOW_WORDS = 1024;
  localparam int WINDOW_RUNS = 8;
  localparam int FULL_PAYLOAD_WORDS = 264;
  localparam int TAGS = 16;
  localparam int MAX_SLOTS = 24;
  localparam int SLOT_BITS = 5;
  localparam int BUILD_DEPTH = 4;

  // header codes
  localparam logic [7:0] R_CTL_DATA = 8'h01;
  localparam logic [7:0] R_CTL_CONF = 8'h03;
  localparam logic [7:0] R_CTL_XFER_RDY = 8'h05;
  localparam logic [7:0] R_CTL_CMND = 8'h06;
  localparam logic [7:0] R_CTL_RSP = 8'h07;
  localparam logic [7:0] R_CTL_ELS_REQUEST = 8'h22;
  localparam logic [7:0] R_CTL_ELS_REPLY = 8'h23;
  localparam logic [7:0] R_CTL_FC4_LS_REQUEST = 8'h32;
  localparam logic [7:0] R_CTL_FC4_LS_REPLY = 8'h33;
  localparam logic [7:0] TYPE_ELS = 8'h01;
  localparam logic [7:0] TYPE_FCP = 8'h08;
  localparam logic [7:0] COMMAND_REC = 8'h13;
  localparam logic [7:0] COMMAND_SRR = 8'h14;
  localparam logic [15:0] RX_ID_UNASSIGNED = 16'hFFFF;

  typedef enum logic [3:0] {
    CLASS_OTHER = 4'd0,
    CLASS_CMND = 4'd1,
    CLASS_DATA = 4'd2,
    CLASS_XFER_RDY = 4'd3,
    CLASS_RSP = 4'd4,
    CLASS_CONF = 4'd5,
    CLASS_REC = 4'd6,
    CLASS_SRR = 4'd7
  } frame_class_t;

  typedef enum logic [1:0] {
    VERDICT_DELIVER = 2'd0,
    VERDICT_DROP = 2'd1,
    VERDICT_CONSUMED = 2'd2
  } verdict_t;

  typedef enum logic [3:0] {
    STATE_IDLE = 4'd0,
    STATE_READ = 4'd1,
    STATE_WRITE = 4'd2,
    STATE_NODATA = 4'd3,
    STATE_RSP_SENT = 4'd4,
    STATE_RSP_HELD = 4'd5,
    STATE_CLOSED = 4'd6
  } exchange_state_t;

  // one word of a frame stream
  typedef struct packed {
    logic [63:0] data;
    logic sof;
    logic eof;
    logic [2:0] empty;
    logic err;
  } stream_word_t;

  // exchange context, high word in the second macro
  typedef struct packed {
    logic [31:0] aux;
    logic [15:0] ox_id;
    logic [15:0] s_id_low;
    exchange_state_t state;
    logic in_recovery;
    logic rewinding;
    logic refetch_wait;
    logic read_command;
    logic [31:0] offset;
    logic [6:0] generation;
    logic [3:0] tag;
    logic [7:0] s_id_high;
    logic [SLOT_BITS-1:0] slot;
  } context_t;

  // aux holds {SEQ_CNT, SEQ_ID, 8'h00} for READ and the burst end for WRITE
  function automatic logic [15:0] aux_seq_cnt(input logic [31:0] aux);
    return aux[31:16];
  endfunction

  function automatic logic [7:0] aux_seq_id(input logic [31:0] aux);
    return aux[15:8];
  endfunction

  // context pipeline operations
  typedef enum logic [3:0] {
    OP_NONE = 4'd0,
    OP_OPEN = 4'd1,
    OP_RX_DATA = 4'd2,
    OP_RX_CONF = 4'd3,
    OP_REC = 4'd4,
    OP_SRR = 4'd5,
    OP_TX_DATA = 4'd6,
    OP_TX_XFER = 4'd7,
    OP_TX_RSP = 4'd8,
    OP_TX_OTHER = 4'd9,
    OP_RESEND = 4'd10,
    OP_END_RECOVERY = 4'd11,
    OP_TX_ABORT = 4'd12
  } context_op_t;

  // what the transmit sequencer does with a looked-up frame
  typedef enum logic [1:0] {
    TX_SEND = 2'd0,
    TX_DISCARD = 2'd1,
    TX_HOLD = 2'd2
  } tx_action_t;

  // request into C0
  typedef struct packed {
    context_op_t op;
    logic [7:0] index;
    logic [15:0] key;
    logic by_originator;
    logic [23:0] s_id;
    logic [15:0] ox_id;
    logic [15:0] request_ox_id;
    logic [15:0] request_rx_id;
    logic [31:0] offset;
    logic [11:0] length;
    logic [7:0] iu_r_ctl;
    logic end_sequence;
    logic conf_req;
    logic read_data;
    logic write_data;
    logic retransmission;
    logic [3:0] tag;
    logic [SLOT_BITS-1:0] slot;
    logic [31:0] previous_aux;
    logic [3:0] ticket;
  } context_request_t;

  typedef enum logic [2:0] {
    RECOVER_NONE = 3'd0,
    RECOVER_WINDOW = 3'd1,
    RECOVER_REFETCH_DATA = 3'd2,
    RECOVER_REFETCH_STATUS = 3'd3,
    RECOVER_XFER_RDY = 3'd4,
    RECOVER_EMPTY = 3'd5
  } recovery_kind_t;

  // decision out of C3, registered in C4
  typedef struct packed {
    context_op_t op;
    logic hit;
    logic accept;
    logic [15:0] key;
    context_t found;
    context_t updated;
    recovery_kind_t recovery;
    tx_action_t tx_action;
    logic recovery_ended;
    logic [3:0] ticket;
  } context_result_t;

  // rewind command, recovery controller to transmit sequencer
  // end_offset is the burst end for RECOVER_XFER_RDY
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    recovery_kind_t kind;
    logic [15:0] key;
    logic [15:0] ox_id;
    logic [23:0] host_id;
    logic [31:0] offset;
    logic [31:0] end_offset;
    logic [9:0] window_address;
    logic [3:0] tag;
    logic [7:0] seq_id;
  } rewind_command_t;

  typedef enum logic [2:0] {
    BUILD_REC_ACC = 3'd0,
    BUILD_REC_RJT = 3'd1,
    BUILD_SRR_ACC = 3'd2,
    BUILD_SRR_RJT = 3'd3,
    BUILD_XFER_RDY = 3'd4
  } build_kind_t;

  // frame the sequencer builds
  typedef struct packed {
    build_kind_t kind;
    logic [23:0] destination_id;
    logic [15:0] ox_id;
    logic [15:0] rx_id;
    logic [15:0] exchange_ox_id;
    logic [15:0] exchange_rx_id;
    logic [23:0] originator_id;
    logic [31:0] transfer_count;
    logic [31:0] exchange_status;
    logic [31:0] burst_offset;
    logic [31:0] burst_length;
  } build_request_t;

  // register file settings
  typedef struct packed {
    logic rec_enable;
    logic srr_enable;
    logic [15:0] prescale;
    logic [15:0] timeout;
  } global_config_t;

  typedef struct packed {
    logic [23:0] port_id;
    logic [8:0] frame_words;
  } port_config_t;

  // single-cycle event pulses from a port
  typedef struct packed {
    logic rx_frame;
    logic tx_frame;
    logic srr_accepted;
    logic srr_rejected;
    logic resent_frame;
    logic frame_error;
    logic data_dropped;
    logic untracked;
    logic rec_miss;
    logic refetch;
  } port_events_t;

endpackage
