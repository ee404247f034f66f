// Register file

module ere_registers
  import ere_pkg::*;
#(
  parameter int RECOVERY_SLOTS = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // ring node crossing
  input  logic                      access_request,
  input  logic                      access_write,
  input  logic [7:0]                access_address,
  input  logic [23:0]               access_write_data,
  output logic                      access_acknowledge,
  output logic                      access_alive,
  output logic [31:0]               access_read_data,
  output logic                      access_error,

  // settings
  output global_config_t            global_config,
  output port_config_t              port_config [2],

  // status
  input  port_events_t              events [2],
  input  logic [1:0]                slot_timeout,
  input  logic [1:0]                init_done,
  input  logic [RECOVERY_SLOTS-1:0] slot_busy
);

  localparam logic [31:0] ID_VALUE = 32'h4552_4501;
  localparam logic [8:0] FRAME_WORDS_RESET = 9'd256;
  localparam logic [8:0] FRAME_WORDS_MAX = 9'd264;
  localparam int STATUS_BITS = 7;

  // port register offsets
  localparam logic [4:0] OFFSET_PORT_ID = 5'h00;
  localparam logic [4:0] OFFSET_FRAME_WORDS = 5'h04;
  localparam logic [4:0] OFFSET_PORT_STATUS = 5'h08;
  localparam logic [4:0] OFFSET_RX_FRAMES = 5'h0C;
  localparam logic [4:0] OFFSET_TX_FRAMES = 5'h10;
  localparam logic [4:0] OFFSET_SRR_ACCEPTED = 5'h14;
  localparam logic [4:0] OFFSET_SRR_REJECTED = 5'h18;
  localparam logic [4:0] OFFSET_RESENT_FRAMES = 5'h1C;

  logic request_sync;
  logic perform;
  logic write_strobe;
  logic port_select [2];
  logic capture_armed;
  logic port_index;
  logic [4:0] port_offset;
  logic [31:0] read_value;
  logic [STATUS_BITS-1:0] status_value;
  logic address_used;

  // The respin adds a status bit from these strobes, so each keeps a net of its own.
  (* keep *) logic [1:0] status_write;
  (* keep *) logic [1:0] status_read;

  port_events_t events_registered [2];
  logic [1:0] slot_timeout_registered;
  logic initialized;
  logic [RECOVERY_SLOTS-1:0] slot_busy_registered;

  logic [15:0] prescale;
  logic [15:0] timeout;
  logic rec_enable;
  logic srr_enable;
  logic [23:0] port_id [2];
  logic [8:0] frame_words [2];
  logic [8:0] frame_words_limited [2];
  logic [STATUS_BITS-1:0] port_status [2];
  logic [STATUS_BITS-1:0] status_set [2];
  logic [31:0] rx_frames [2];
  logic [31:0] tx_frames [2];
  logic [31:0] srr_accepted [2];
  logic [31:0] srr_rejected [2];
  logic [31:0] resent_frames [2];

  // see the ring request through a synchronizer
  // Tie off the synchronizer's reset, so that it follows the ring's request
  // through an rst_n reset. A reset then never raises request_sync, and a
  // request still up from before the reset is seen as it is.
  ere_sync #(
    .WIDTH(1)
  ) u_sync_request (
    .clk(clk),
    .rst_n(1'b1),
    .data_in(access_request),
    .data_out(request_sync)
  );

  // come alive once the request is seen low
  // Alive stays low while a request from before the reset is up, so that the
  // ring node cannot miss a short reset and always answers that request with
  // the error flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_alive <= 1'b0;
    end else if (!request_sync) begin
      access_alive <= 1'b1;
    end
  end

  // arm for the next request while the request is low
  // Qualify the capture with this flop and the request alone. The flop resets
  // to 0 and the synchronized request has no reset, so no order in which a
  // reset reaches the flops can start a capture while the ring node samples
  // the read data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_armed <= 1'b0;
    end else if (!request_sync) begin
      capture_armed <= 1'b1;
    end else if (perform) begin
      capture_armed <= 1'b0;
    end
  end

  // acknowledge each request once
  assign perform = request_sync && capture_armed;
  assign write_strobe = perform && access_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_acknowledge <= 1'b0;
    end else if (!request_sync) begin
      access_acknowledge <= 1'b0;
    end else if (perform) begin
      access_acknowledge <= 1'b1;
    end
  end

  // register the status inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_registered[0] <= '0;
      events_registered[1] <= '0;
      slot_timeout_registered <= 2'b00;
      initialized <= 1'b0;
      slot_busy_registered <= '0;
    end else begin
      events_registered[0] <= events[0];
      events_registered[1] <= events[1];
      slot_timeout_registered <= slot_timeout;
      initialized <= &init_done;
      slot_busy_registered <= slot_busy;
    end
  end

  // decode the address
  assign port_select[0] = access_address[7:5] == 3'b010;
  assign port_select[1] = access_address[7:5] == 3'b011;
  assign port_index = access_address[5];
  assign port_offset = access_address[4:0];

  // write the global settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_enable <= 1'b1;
      srr_enable <= 1'b1;
      prescale <= 16'h03FF;
      timeout <= 16'h1000;
    end else if (write_strobe) begin
      if (access_address == 8'h04) begin
        rec_enable <= access_write_data[0];
        srr_enable <= access_write_data[1];
      end
      if (access_address == 8'h08) begin
        prescale <= access_write_data[15:0];
      end
      if (access_address == 8'h0C) begin
        timeout <= access_write_data[15:0];
      end
    end
  end

  assign global_config.rec_enable = rec_enable;
  assign global_config.srr_enable = srr_enable;
  assign global_config.prescale = prescale;
  assign global_config.timeout = timeout;

  // run each port's registers
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic port_write;
    logic [8:0] frame_words_written;

    assign port_write = write_strobe && port_select[p];
    assign frame_words_written = access_write_data[8:0];
    assign status_write[p] = port_write && port_offset == OFFSET_PORT_STATUS;
    assign status_read[p] = perform && port_select[p] && port_offset == OFFSET_PORT_STATUS;

    // write the port settings
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_id[p] <= 24'h000000;
        frame_words[p] <= FRAME_WORDS_RESET;
        frame_words_limited[p] <= FRAME_WORDS_RESET;
      end else if (port_write) begin
        if (port_offset == OFFSET_PORT_ID) begin
          port_id[p] <= access_write_data[23:0];
        end
        if (port_offset == OFFSET_FRAME_WORDS) begin
          frame_words[p] <= frame_words_written;
          if (frame_words_written == 9'd0) begin
            frame_words_limited[p] <= 9'd1;
          end else if (frame_words_written > FRAME_WORDS_MAX) begin
            frame_words_limited[p] <= FRAME_WORDS_MAX;
          end else begin
            frame_words_limited[p] <= frame_words_written;
          end
        end
      end
    end

    assign port_config[p].port_id = port_id[p];
    assign port_config[p].frame_words = frame_words_limited[p];

    // collect the sticky status
    assign status_set[p] = {
      events_registered[p].refetch,
      slot_timeout_registered[p],
      events_registered[p].rec_miss,
      events_registered[p].srr_rejected,
      events_registered[p].untracked,
      events_registered[p].data_dropped,
      events_registered[p].frame_error
    };

    // clear written ones, and let a set in the same cycle win
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_status[p] <= '0;
      end else if (status_write[p]) begin
        port_status[p] <= (port_status[p] & ~access_write_data[STATUS_BITS-1:0]) | status_set[p];
      end else begin
        port_status[p] <= port_status[p] | status_set[p];
      end
    end

    // count the events
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rx_frames[p] <= 32'd0;
        tx_frames[p] <= 32'd0;
        srr_accepted[p] <= 32'd0;
        srr_rejected[p] <= 32'd0;
        resent_frames[p] <= 32'd0;
      end else begin
        if (events_registered[p].rx_frame) begin
          rx_frames[p] <= rx_frames[p] + 32'd1;
        end
        if (events_registered[p].tx_frame) begin
          tx_frames[p] <= tx_frames[p] + 32'd1;
        end
        if (events_registered[p].srr_accepted) begin
          srr_accepted[p] <= srr_accepted[p] + 32'd1;
        end
        if (events_registered[p].srr_rejected) begin
          srr_rejected[p] <= srr_rejected[p] + 32'd1;
        end
        if (events_registered[p].resent_frame) begin
          resent_frames[p] <= resent_frames[p] + 32'd1;
        end
      end
    end
  end

  // select the read value
  always_comb begin
    read_value = 32'h0000_0000;
    address_used = 1'b1;
    if (port_select[0] || port_select[1]) begin
      case (port_offset)
        OFFSET_PORT_ID: read_value = {8'd0, port_id[port_index]};
        OFFSET_FRAME_WORDS: read_value = {23'd0, frame_words[port_index]};
        OFFSET_PORT_STATUS: read_value = 32'h0000_0000;
        OFFSET_RX_FRAMES: read_value = rx_frames[port_index];
        OFFSET_TX_FRAMES: read_value = tx_frames[port_index];
        OFFSET_SRR_ACCEPTED: read_value = srr_accepted[port_index];
        OFFSET_SRR_REJECTED: read_value = srr_rejected[port_index];
        OFFSET_RESENT_FRAMES: read_value = resent_frames[port_index];
        default: address_used = 1'b0;
      endcase
    end else begin
      case (access_address)
        8'h00: read_value = ID_VALUE;
        8'h04: read_value = {30'd0, srr_enable, rec_enable};
        8'h08: read_value = {16'd0, prescale};
        8'h0C: read_value = {16'd0, timeout};
        8'h10: read_value = {31'd0, initialized};
        8'h14: read_value = 32'(slot_busy_registered);
        default: address_used = 1'b0;
      endcase
    end
  end

  // read the status of the selected port
  assign status_value = ({STATUS_BITS{status_read[0]}} & port_status[0]) | ({STATUS_BITS{status_read[1]}} & port_status[1]);

  // answer the access
  // Leave these without reset, so that a reset of this domain cannot change
  // them while the ring node samples them.
  always_ff @(posedge clk) begin
    if (perform) begin
      access_read_data <= read_value | 32'(status_value);
      access_error <= !address_used;
    end
  end

endmodule
