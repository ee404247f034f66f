// Two-flop synchronizer

module ere_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] sync_stage1;

  // sample the foreign signal, then settle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= RESET_VALUE;
      data_out <= RESET_VALUE;
    end else begin
      sync_stage1 <= data_in;
      data_out <= sync_stage1;
    end
  end

endmodule
