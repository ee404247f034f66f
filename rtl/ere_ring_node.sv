// Register ring node

module ere_ring_node #(
  parameter logic [5:0] NODE = 6'd5
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // ring
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // register file crossing
  output logic        access_request,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [23:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic        access_alive,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_ISSUE,
    NODE_WAIT,
    NODE_SEND
  } node_state_t;

  localparam logic [2:0] REQUEST_LAST = 3'd5;
  localparam logic [2:0] RESPONSE_LAST = 3'd6;

  logic in_valid;
  logic [7:0] in_data;
  logic [2:0] byte_index;
  logic packet_request;
  logic packet_local;
  logic packet_served;
  logic packet_write;
  logic first_byte;
  logic request_now;
  logic local_now;
  logic served_now;
  logic last_byte;
  logic collect;
  node_state_t state;
  logic acknowledge_sync;
  logic alive_sync;
  logic [31:0] request_data;
  logic [31:0] response_data;
  logic response_error;
  logic [2:0] send_index;
  logic [7:0] send_byte;

  // register the ring input at the pins
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      in_data <= 8'h00;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_data;
    end
  end

  // decode the packet from its first byte
  assign first_byte = byte_index == 3'd0;
  assign request_now = first_byte ? in_data[7] : packet_request;
  assign local_now = first_byte ? (in_data[7] && in_data[5:0] == NODE) : packet_local;
  assign served_now = first_byte ? (local_now && state == NODE_IDLE) : packet_served;
  assign last_byte = byte_index == (request_now ? REQUEST_LAST : RESPONSE_LAST);

  // count bytes of the packet
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_index <= 3'd0;
      packet_request <= 1'b0;
      packet_local <= 1'b0;
      packet_served <= 1'b0;
      packet_write <= 1'b0;
    end else if (in_valid) begin
      byte_index <= last_byte ? 3'd0 : byte_index + 3'd1;
      packet_request <= request_now;
      packet_local <= local_now;
      packet_served <= served_now;
      if (first_byte) begin
        packet_write <= in_data[6];
      end
    end
  end

  // collect a request for this node
  // These fields have no reset, so that a ring reset cannot change them while
  // the register file may still act on a request raised before it. They load
  // only from the second byte of a packet that started while the node was
  // idle, at least four ring_clk cycles after the previous request fell. The
  // enable is made of flops that reset to 0 alone, so that no order in which a
  // ring reset reaches them can raise it.
  assign collect = in_valid && packet_served && !first_byte;

  always_ff @(posedge ring_clk) begin
    if (collect) begin
      access_write <= packet_write;
      {access_address, request_data} <= {request_data, in_data};
    end
  end

  assign access_write_data = request_data[23:0];

  // see the register file through synchronizers
  // The acknowledge synchronizer resets to 1, so that after a ring reset the
  // node waits for a true low acknowledge before it raises a new request.
  ere_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_sync_acknowledge (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .data_in(access_acknowledge),
    .data_out(acknowledge_sync)
  );

  ere_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_sync_alive (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .data_in(access_alive),
    .data_out(alive_sync)
  );

  // run the access
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= NODE_IDLE;
      access_request <= 1'b0;
      response_error <= 1'b0;
      send_index <= 3'd0;
    end else begin
      case (state)
        NODE_IDLE: begin
          if (in_valid && served_now && last_byte) begin
            state <= NODE_ISSUE;
          end
        end
        NODE_ISSUE: begin
          if (!alive_sync) begin
            response_error <= 1'b1;
            send_index <= 3'd0;
            state <= NODE_SEND;
          end else if (!acknowledge_sync) begin
            access_request <= 1'b1;
            state <= NODE_WAIT;
          end
        end
        NODE_WAIT: begin
          if (acknowledge_sync || !alive_sync) begin
            access_request <= 1'b0;
            response_error <= access_error || !alive_sync || !acknowledge_sync;
            send_index <= 3'd0;
            state <= NODE_SEND;
          end
        end
        NODE_SEND: begin
          send_index <= send_index + 3'd1;
          if (send_index == RESPONSE_LAST) begin
            state <= NODE_IDLE;
          end
        end
      endcase
    end
  end

  // take the read data at the acknowledge
  // Read data is stable here, because the register file changes it only for
  // a new request, and the request stays up until this edge.
  always_ff @(posedge ring_clk) begin
    if (state == NODE_ISSUE) begin
      response_data <= access_write ? request_data : 32'h0000_0000;
    end else if (state == NODE_WAIT && acknowledge_sync && !access_write) begin
      response_data <= access_read_data;
    end
  end

  // select the response byte
  always_comb begin
    case (send_index)
      3'd0: send_byte = {1'b0, access_write, NODE};
      3'd1: send_byte = access_address;
      3'd2: send_byte = response_data[31:24];
      3'd3: send_byte = response_data[23:16];
      3'd4: send_byte = response_data[15:8];
      3'd5: send_byte = response_data[7:0];
      default: send_byte = {7'd0, response_error};
    endcase
  end

  // drive the ring output from registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else if (state == NODE_SEND) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= send_byte;
    end else begin
      ring_out_valid <= in_valid && !local_now;
      ring_out_data <= in_data;
    end
  end

endmodule
