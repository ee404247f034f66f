// Frame CRC-32

module ere_crc32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        word_start,
  input  logic [1:0]  word_bytes,
  input  logic [63:0] word_data,
  output logic [31:0] crc
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam logic [1:0] BYTES_NONE = 2'd0;
  localparam logic [1:0] BYTES_UPPER = 2'd1;

  // advance the reflected register over the leading bytes of a word
  function automatic logic [31:0] crc_step(input logic [31:0] state, input logic [63:0] data, input int count);
    logic [31:0] value;
    logic feedback;
    value = state;
    for (int byte_index = 0; byte_index < count; byte_index++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        feedback = value[0] ^ data[56 - 8 * byte_index + bit_index];
        value = {1'b0, value[31:1]} ^ (feedback ? POLYNOMIAL : 32'h0);
      end
    end
    return value;
  endfunction

  localparam logic [31:0] START_EIGHT = crc_step(32'hFFFFFFFF, 64'h0, 8);

  // Build the bit masks of each linear step once, so that every output bit becomes a balanced XOR tree.
  function automatic logic [31:0][31:0] state_masks();
    logic [31:0][31:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int source = 0; source < 32; source++) begin
      column = crc_step(32'h1 << source, 64'h0, 8);
      for (int target = 0; target < 32; target++) begin
        masks[target][source] = column[target];
      end
    end
    return masks;
  endfunction

  function automatic logic [31:0][31:0] upper_state_masks();
    logic [31:0][31:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int source = 0; source < 32; source++) begin
      column = crc_step(32'h1 << source, 64'h0, 4);
      for (int target = 0; target < 32; target++) begin
        masks[target][source] = column[target];
      end
    end
    return masks;
  endfunction

  function automatic logic [31:0][63:0] data_masks(input int count);
    logic [31:0][63:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int source = 0; source < 64; source++) begin
      column = crc_step(32'h0, 64'h1 << source, count);
      for (int target = 0; target < 32; target++) begin
        masks[target][source] = column[target];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][31:0] STATE_EIGHT = state_masks();
  localparam logic [31:0][31:0] STATE_FOUR = upper_state_masks();
  localparam logic [31:0][63:0] DATA_FOUR = data_masks(4);
  localparam logic [31:0] START_FOUR = crc_step(32'hFFFFFFFF, 64'h0, 4);
  localparam logic [31:0][63:0] DATA_EIGHT = data_masks(8);

  function automatic logic [31:0] apply_state(input logic [31:0][31:0] masks, input logic [31:0] value);
    logic [31:0] result;
    for (int row = 0; row < 32; row++) begin
      result[row] = ^(value & masks[row]);
    end
    return result;
  endfunction

  function automatic logic [31:0] apply_data(input logic [31:0][63:0] masks, input logic [63:0] value);
    logic [31:0] result;
    for (int row = 0; row < 32; row++) begin
      result[row] = ^(value & masks[row]);
    end
    return result;
  endfunction

  logic [31:0] state;
  logic [31:0] stepped;
  logic [31:0] stepped_upper;
  logic [31:0] value;

  // Step eight and four bytes side by side, so that a last word of either length passes one XOR tree.
  assign stepped = (word_start ? START_EIGHT : apply_state(STATE_EIGHT, state)) ^ apply_data(DATA_EIGHT, word_data);
  assign stepped_upper = (word_start ? START_FOUR : apply_state(STATE_FOUR, state)) ^ apply_data(DATA_FOUR, word_data);

  always_comb begin
    if (word_bytes == BYTES_NONE) begin
      value = word_start ? 32'hFFFFFFFF : state;
    end else if (word_bytes == BYTES_UPPER) begin
      value = stepped_upper;
    end else begin
      value = stepped;
    end
  end

  // the register holds the value after each word that has left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 32'hFFFFFFFF;
    end else if (advance) begin
      state <= value;
    end
  end

  assign crc = ~value;

endmodule
