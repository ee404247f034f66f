// Reset order testbench

`timescale 1ns/1ps

module ere_reset_order_tb;

  localparam logic [5:0] RING_NODE = 6'd5;
  localparam logic [5:0] OTHER_NODE = 6'd9;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real SAMPLE_DELAY_NS = 0.1;
  localparam int STARTS = 2;
  localparam real START_DELAYS_NS [STARTS] = '{1.0, 12.0};
  localparam real STEP_DELAY_NS = 0.5;
  localparam real WATCHDOG_NS = 5.0e6;
  localparam int INIT_CYCLES = 300;
  localparam int GROUPS = 4;
  localparam int REST = 3;
  localparam int MAIN = 0;
  localparam int RING = 1;
  localparam int REPORT_LIMIT = 20;
  localparam logic [7:0] PORT_ID_ADDRESS = 8'h40;
  localparam logic [7:0] RX_FRAMES_ADDRESS = 8'h4C;
  localparam logic [23:0] PORT_ID_VALUE = 24'hA5C3E1;
  localparam logic [23:0] READ_FILLER = 24'h5A5A5A;

  // A write request for this node, carried as a data byte of a packet for another node
  localparam logic [7:0] LOOKALIKE = {2'b11, RING_NODE};

  real clk_period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic [7:0] scan_out;

  // Receive stream of port 0
  logic        rx_valid;
  logic        rx_ready;
  logic [63:0] rx_data;
  logic        rx_sof;
  logic        rx_eof;
  logic [2:0]  rx_empty;
  int          rx_position;
  logic [63:0] rx_frame [4];

  // Ring
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [8:0]  ring_queue [$];
  logic [7:0]  ring_packet [$];
  logic [55:0] ring_answers [$];
  int          ring_latency;

  // Keep the reset value and the held value of each ordered flop beside it, in the flop's own type
  bind ere_registers ere_tb_flop_values #(.VALUE(type(access_acknowledge))) u_order_acknowledge ();
  bind ere_registers ere_tb_flop_values #(.VALUE(type(access_alive))) u_order_alive ();
  bind ere_registers ere_tb_flop_values #(.VALUE(type(request_sync))) u_order_request_sync ();
  bind ere_ring_node ere_tb_flop_values #(.VALUE(type(state))) u_order_state ();
  bind ere_ring_node ere_tb_flop_values #(.VALUE(type(byte_index))) u_order_byte_index ();
  bind ere_ring_node ere_tb_flop_values #(.VALUE(type(in_valid))) u_order_in_valid ();

  // Watch of the crossing data during a trial
  bit          registers_watching;
  real         registers_changed_at;
  logic [32:0] registers_before;
  logic [32:0] registers_after;
  bit          node_watching;
  real         node_changed_at;
  logic [40:0] node_before;
  logic [40:0] node_after;

  // Flops that the reset input moves in each case, found by a first trial with the reset reaching the
  // whole domain at once
  bit probing;
  bit moved [2][REST];

  // Results
  int orders [$];
  int errors;
  int case_errors;
  int trial_errors;
  int failed_trials;
  string trial_name;

  shorelark_ere dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .p0_link_rx_valid(rx_valid),
    .p0_link_rx_ready(rx_ready),
    .p0_link_rx_data(rx_data),
    .p0_link_rx_sof(rx_sof),
    .p0_link_rx_eof(rx_eof),
    .p0_link_rx_empty(rx_empty),
    .p0_link_rx_err(1'b0),
    .p0_dma_rx_valid(),
    .p0_dma_rx_ready(1'b1),
    .p0_dma_rx_data(),
    .p0_dma_rx_sof(),
    .p0_dma_rx_eof(),
    .p0_dma_rx_empty(),
    .p0_dma_rx_err(),
    .p0_dma_rx_class(),
    .p0_dma_rx_verdict(),
    .p0_dma_rx_rx_id(),
    .p0_dma_tx_valid(1'b0),
    .p0_dma_tx_ready(),
    .p0_dma_tx_data(64'd0),
    .p0_dma_tx_sof(1'b0),
    .p0_dma_tx_eof(1'b0),
    .p0_dma_tx_empty(3'd0),
    .p0_dma_tx_err(1'b0),
    .p0_dma_tx_retx(1'b0),
    .p0_dma_tx_tag(4'd0),
    .p0_link_tx_valid(),
    .p0_link_tx_ready(1'b1),
    .p0_link_tx_data(),
    .p0_link_tx_sof(),
    .p0_link_tx_eof(),
    .p0_link_tx_empty(),
    .p0_link_tx_err(),
    .p0_refetch_valid(),
    .p0_refetch_ready(1'b1),
    .p0_refetch_rx_id(),
    .p0_refetch_iu(),
    .p0_refetch_offset(),
    .p0_refetch_tag(),
    .p1_link_rx_valid(1'b0),
    .p1_link_rx_ready(),
    .p1_link_rx_data(64'd0),
    .p1_link_rx_sof(1'b0),
    .p1_link_rx_eof(1'b0),
    .p1_link_rx_empty(3'd0),
    .p1_link_rx_err(1'b0),
    .p1_dma_rx_valid(),
    .p1_dma_rx_ready(1'b1),
    .p1_dma_rx_data(),
    .p1_dma_rx_sof(),
    .p1_dma_rx_eof(),
    .p1_dma_rx_empty(),
    .p1_dma_rx_err(),
    .p1_dma_rx_class(),
    .p1_dma_rx_verdict(),
    .p1_dma_rx_rx_id(),
    .p1_dma_tx_valid(1'b0),
    .p1_dma_tx_ready(),
    .p1_dma_tx_data(64'd0),
    .p1_dma_tx_sof(1'b0),
    .p1_dma_tx_eof(1'b0),
    .p1_dma_tx_empty(3'd0),
    .p1_dma_tx_err(1'b0),
    .p1_dma_tx_retx(1'b0),
    .p1_dma_tx_tag(4'd0),
    .p1_link_tx_valid(),
    .p1_link_tx_ready(1'b1),
    .p1_link_tx_data(),
    .p1_link_tx_sof(),
    .p1_link_tx_eof(),
    .p1_link_tx_empty(),
    .p1_link_tx_err(),
    .p1_refetch_valid(),
    .p1_refetch_ready(1'b1),
    .p1_refetch_rx_id(),
    .p1_refetch_iu(),
    .p1_refetch_offset(),
    .p1_refetch_tag(),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 8.51;
    end
    clk = 1'b0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.0;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    $display("ERROR: watchdog at %0.0f ns in %s", $realtime, trial_name);
    $display("RESET ORDER FAIL");
    $finish;
  end

  // Receive traffic

  // Send 4-word frames of a basic link service back to back on p0_link_rx, so that RX_FRAMES counts
  // every few cycles. The port block shares rst_n, so a reset drops the frame under way.
  initial begin
    rx_frame[0] = {8'h84, 24'h000000, 8'h00, 24'h010200};
    rx_frame[1] = {8'h00, 24'h980000, 32'h0000_0000};
    rx_frame[2] = {16'h1234, 16'hFFFF, 32'h0000_0000};
    rx_frame[3] = 64'h0000_0000_0000_0000;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      rx_valid <= 1'b0;
      rx_position <= 0;
    end else begin
      int position;
      position = rx_position;
      if (rx_valid && rx_ready) begin
        position = (position + 1) % 4;
      end
      rx_position <= position;
      rx_valid <= 1'b1;
      rx_data <= rx_frame[position];
      rx_sof <= position == 0;
      rx_eof <= position == 3;
      rx_empty <= (position == 3) ? 3'd4 : 3'd0;
    end
  end

  // Ring master

  // Drive one queued byte, or an idle cycle, at each falling edge
  always @(negedge ring_clk) begin
    if (ring_queue.size() > 0) begin
      {ring_in_valid, ring_in_data} = ring_queue.pop_front();
    end else begin
      ring_in_valid = 1'b0;
    end
  end

  // Keep the responses that leave the ring, and let passing request packets go
  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_packet.delete();
    end else if (ring_out_valid === 1'b1) begin
      ring_packet.push_back(ring_out_data);
      if (ring_packet.size() == (ring_packet[0][7] ? 6 : 7)) begin
        if (!ring_packet[0][7]) begin
          ring_answers.push_back({ring_packet[0], ring_packet[1], ring_packet[2], ring_packet[3],
                                  ring_packet[4], ring_packet[5], ring_packet[6]});
        end
        ring_packet.delete();
      end
    end
  end

  function automatic void queue_request(input bit write, input logic [5:0] node, input logic [7:0] address,
                                        input logic [31:0] data);
    ring_queue.push_back({1'b1, 1'b1, write, node});
    ring_queue.push_back({1'b1, address});
    for (int i = 3; i >= 0; i--) begin
      ring_queue.push_back({1'b1, data[8 * i +: 8]});
    end
  endfunction

  function automatic void queue_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      ring_queue.push_back(9'd0);
    end
  endfunction

  // Wait for the next response, up to a number of ring cycles
  task automatic ring_answer(output logic [55:0] answer, output bit found, input int cycles);
    found = 1'b0;
    answer = '0;
    for (int i = 0; i < cycles && ring_answers.size() == 0; i++) begin
      @(posedge ring_clk);
    end
    if (ring_answers.size() > 0) begin
      answer = ring_answers.pop_front();
      found = 1'b1;
    end
  endtask

  // Perform one access and return its data and error flag
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit error_flag, output bit found);
    logic [55:0] answer;
    string kind;
    kind = write ? "write" : "read";
    ring_answers.delete();
    queue_request(write, RING_NODE, address, data);
    ring_answer(answer, found, 40);
    read_data = answer[39:8];
    error_flag = answer[0];
    if (found && answer[55:40] != {2'b00, write, RING_NODE, address}) begin
      fail($sformatf("answer %014h to the %s of %02h", answer, kind, address));
    end
  endtask

  // Reports

  function automatic void fail(input string text);
    errors++;
    case_errors++;
    trial_errors++;
    if (case_errors <= REPORT_LIMIT) begin
      $display("ERROR: %s: %s", trial_name, text);
    end
  endfunction

  // Watch the crossing data for its first change while a trial has it open
  always @(dut.u_registers.access_read_data or dut.u_registers.access_error) begin
    if (registers_watching && registers_changed_at < 0.0) begin
      registers_changed_at = $realtime;
      registers_after = {dut.u_registers.access_error, dut.u_registers.access_read_data};
    end
  end

  always @(dut.u_ring_node.access_write or dut.u_ring_node.access_address or dut.u_ring_node.request_data) begin
    if (node_watching && node_changed_at < 0.0) begin
      node_changed_at = $realtime;
      node_after = {dut.u_ring_node.access_write, dut.u_ring_node.access_address, dut.u_ring_node.request_data};
    end
  end

  // Orders

  // List every order in which the reset can reach the four groups, ties included. An order gives each
  // group a step, two bits each, and the steps in use run from 0 without a gap.
  function automatic void list_orders();
    for (int code = 0; code < (1 << (2 * GROUPS)); code++) begin
      bit whole;
      whole = 1'b1;
      for (int step = 0; step <= last_step(code); step++) begin
        bit used;
        used = 1'b0;
        for (int group = 0; group < GROUPS; group++) begin
          used |= step_of(code, group) == step;
        end
        whole &= used;
      end
      if (whole) begin
        orders.push_back(code);
      end
    end
  endfunction

  function automatic int step_of(input int order, input int group);
    return (order >> (2 * group)) & 3;
  endfunction

  function automatic int last_step(input int order);
    int last;
    last = 0;
    for (int group = 0; group < GROUPS; group++) begin
      last = (step_of(order, group) > last) ? step_of(order, group) : last;
    end
    return last;
  endfunction

  function automatic string group_name(input int domain, input int group);
    if (domain == MAIN) begin
      case (group)
        0: return "access_acknowledge";
        1: return "access_alive";
        2: return "request_sync";
        default: return "rst_n";
      endcase
    end
    case (group)
      0: return "state";
      1: return "byte_index";
      2: return "in_valid";
      default: return "ring_rst_n";
    endcase
  endfunction

  // Name an order, such as "access_acknowledge, then rst_n and access_alive, then request_sync"
  function automatic string order_name(input int domain, input int order);
    string name;
    name = "";
    for (int step = 0; step <= last_step(order); step++) begin
      string together;
      together = "";
      for (int group = 0; group < GROUPS; group++) begin
        if (step_of(order, group) == step) begin
          together = (together == "") ? group_name(domain, group) : {together, " and ", group_name(domain, group)};
        end
      end
      name = (step == 0) ? together : {name, ", then ", together};
    end
    return name;
  endfunction

  // Forcing

  // Force one flop to its reset value
  task automatic reset_flop(input int domain, input int group);
    if (!moved[domain][group]) begin
      return;
    end
    if (domain == MAIN) begin
      case (group)
        0: force dut.u_registers.access_acknowledge = dut.u_registers.u_order_acknowledge.reset_value;
        1: force dut.u_registers.access_alive = dut.u_registers.u_order_alive.reset_value;
        2: force dut.u_registers.request_sync = dut.u_registers.u_order_request_sync.reset_value;
        default: ;
      endcase
    end else begin
      case (group)
        0: force dut.u_ring_node.state = dut.u_ring_node.u_order_state.reset_value;
        1: force dut.u_ring_node.byte_index = dut.u_ring_node.u_order_byte_index.reset_value;
        2: force dut.u_ring_node.in_valid = dut.u_ring_node.u_order_in_valid.reset_value;
        default: ;
      endcase
    end
  endtask

  // Hold one flop at its value, for a reset that reaches it after the rest of its domain
  task automatic hold_flop(input int domain, input int group);
    if (!moved[domain][group]) begin
      return;
    end
    if (domain == MAIN) begin
      case (group)
        0: begin
          dut.u_registers.u_order_acknowledge.held_value = dut.u_registers.access_acknowledge;
          force dut.u_registers.access_acknowledge = dut.u_registers.u_order_acknowledge.held_value;
        end
        1: begin
          dut.u_registers.u_order_alive.held_value = dut.u_registers.access_alive;
          force dut.u_registers.access_alive = dut.u_registers.u_order_alive.held_value;
        end
        2: begin
          dut.u_registers.u_order_request_sync.held_value = dut.u_registers.request_sync;
          force dut.u_registers.request_sync = dut.u_registers.u_order_request_sync.held_value;
        end
        default: ;
      endcase
    end else begin
      case (group)
        0: begin
          dut.u_ring_node.u_order_state.held_value = dut.u_ring_node.state;
          force dut.u_ring_node.state = dut.u_ring_node.u_order_state.held_value;
        end
        1: begin
          dut.u_ring_node.u_order_byte_index.held_value = dut.u_ring_node.byte_index;
          force dut.u_ring_node.byte_index = dut.u_ring_node.u_order_byte_index.held_value;
        end
        2: begin
          dut.u_ring_node.u_order_in_valid.held_value = dut.u_ring_node.in_valid;
          force dut.u_ring_node.in_valid = dut.u_ring_node.u_order_in_valid.held_value;
        end
        default: ;
      endcase
    end
  endtask

  task automatic release_flops(input int domain);
    if (domain == MAIN) begin
      release dut.u_registers.access_acknowledge;
      release dut.u_registers.access_alive;
      release dut.u_registers.request_sync;
    end else begin
      release dut.u_ring_node.state;
      release dut.u_ring_node.byte_index;
      release dut.u_ring_node.in_valid;
    end
  endtask

  // Keep the values of one domain's ordered flops before its reset input asserts
  task automatic note_values(input int domain);
    if (domain == MAIN) begin
      dut.u_registers.u_order_acknowledge.held_value = dut.u_registers.access_acknowledge;
      dut.u_registers.u_order_alive.held_value = dut.u_registers.access_alive;
      dut.u_registers.u_order_request_sync.held_value = dut.u_registers.request_sync;
    end else begin
      dut.u_ring_node.u_order_state.held_value = dut.u_ring_node.state;
      dut.u_ring_node.u_order_byte_index.held_value = dut.u_ring_node.byte_index;
      dut.u_ring_node.u_order_in_valid.held_value = dut.u_ring_node.in_valid;
    end
  endtask

  // Take the values that the reset input gives them, and note which of them it moved
  task automatic take_reset_values(input int domain);
    if (domain == MAIN) begin
      dut.u_registers.u_order_acknowledge.reset_value = dut.u_registers.access_acknowledge;
      dut.u_registers.u_order_alive.reset_value = dut.u_registers.access_alive;
      dut.u_registers.u_order_request_sync.reset_value = dut.u_registers.request_sync;
      moved[MAIN][0] = dut.u_registers.access_acknowledge != dut.u_registers.u_order_acknowledge.held_value;
      moved[MAIN][1] = dut.u_registers.access_alive != dut.u_registers.u_order_alive.held_value;
      moved[MAIN][2] = dut.u_registers.request_sync != dut.u_registers.u_order_request_sync.held_value;
      if ($isunknown({dut.u_registers.access_acknowledge, dut.u_registers.access_alive,
                      dut.u_registers.request_sync})) begin
        fail("an ordered flop is unknown in reset");
      end
    end else begin
      dut.u_ring_node.u_order_state.reset_value = dut.u_ring_node.state;
      dut.u_ring_node.u_order_byte_index.reset_value = dut.u_ring_node.byte_index;
      dut.u_ring_node.u_order_in_valid.reset_value = dut.u_ring_node.in_valid;
      moved[RING][0] = dut.u_ring_node.state != dut.u_ring_node.u_order_state.held_value;
      moved[RING][1] = dut.u_ring_node.byte_index != dut.u_ring_node.u_order_byte_index.held_value;
      moved[RING][2] = dut.u_ring_node.in_valid != dut.u_ring_node.u_order_in_valid.held_value;
      if ($isunknown({dut.u_ring_node.state, dut.u_ring_node.byte_index, dut.u_ring_node.in_valid})) begin
        fail("an ordered flop is unknown in reset");
      end
    end
  endtask

  // Let the reset reach the groups step by step, one clock edge of the domain apart. The reset input
  // itself reaches the rest of the domain at its own step, and holds every group due later.
  task automatic reset_in_order(input int domain, input int order);
    for (int step = 0; step <= last_step(order); step++) begin
      if (step > 0) begin
        if (domain == MAIN) begin
          @(posedge clk);
        end else begin
          @(posedge ring_clk);
        end
        #(STEP_DELAY_NS);
      end
      if (step_of(order, REST) == step) begin
        for (int group = 0; group < REST; group++) begin
          if (step_of(order, group) > step) begin
            hold_flop(domain, group);
          end
        end
        if (probing) begin
          note_values(domain);
        end
        if (domain == MAIN) begin
          rst_n = 1'b0;
        end else begin
          ring_rst_n = 1'b0;
        end
        if (probing) begin
          #(SAMPLE_DELAY_NS);
          take_reset_values(domain);
        end
      end
      for (int group = 0; group < REST; group++) begin
        if (step_of(order, group) == step) begin
          reset_flop(domain, group);
        end
      end
    end
  endtask

  // Trials

  // Assert rst_n after the acknowledge of a ring read of RX_FRAMES has passed the ring node's
  // synchronizer, while frames keep RX_FRAMES counting. The read data and error flag must hold from the
  // acknowledge until the node takes them, and an answer without the error flag carries the value
  // that was acknowledged.
  task automatic main_trial(input int order, input real start_delay);
    logic [32:0] acknowledged;
    logic [31:0] waiting_state;
    real taken_at;
    logic [55:0] answer;
    bit found;

    // Read RX_FRAMES and wait for the acknowledge
    ring_answers.delete();
    registers_watching = 1'b0;
    registers_changed_at = -1.0;
    queue_request(1'b0, RING_NODE, RX_FRAMES_ADDRESS, 32'd0);
    for (int i = 0; i < 400 && dut.u_registers.access_acknowledge !== 1'b1; i++) begin
      @(posedge clk);
      #(SAMPLE_DELAY_NS);
    end
    if (dut.u_registers.access_acknowledge !== 1'b1) begin
      fail("the read of RX_FRAMES was not acknowledged within 400 cycles");
      return;
    end
    acknowledged = {dut.u_registers.access_error, dut.u_registers.access_read_data};
    waiting_state = dut.u_ring_node.state;
    registers_before = acknowledged;
    registers_watching = 1'b1;
    if (acknowledged[31:0] == 32'd0) begin
      fail("RX_FRAMES was acknowledged as 0, so no frame was counted before the trial");
    end

    // Let the acknowledge pass the node's two synchronizer stages, then reset
    repeat (2) @(posedge ring_clk);
    #(start_delay);
    if (dut.u_ring_node.state != waiting_state) begin
      fail("the ring node took the read data before the reset");
    end
    reset_in_order(MAIN, order);

    // Wait for the node to take the data, then end the reset
    for (int i = 0; i < 8 && dut.u_ring_node.state == waiting_state; i++) begin
      @(posedge ring_clk);
      #(SAMPLE_DELAY_NS);
    end
    taken_at = $realtime - SAMPLE_DELAY_NS;
    registers_watching = 1'b0;
    if (dut.u_ring_node.state == waiting_state) begin
      fail("the ring node did not take the read data within 8 ring cycles");
    end
    repeat (4) @(posedge clk);
    release_flops(MAIN);
    repeat (2) @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b1;

    // Judge the crossing data and the answer
    if (registers_changed_at >= 0.0 && registers_changed_at < taken_at) begin
      fail($sformatf("access_read_data and access_error changed from %08h, %0b to %08h, %0b at %0.2f ns, %0.2f ns before the ring node took them",
                     registers_before[31:0], registers_before[32], registers_after[31:0], registers_after[32],
                     registers_changed_at, taken_at - registers_changed_at));
    end
    ring_answer(answer, found, 20);
    if (!found) begin
      fail("no answer to the read of RX_FRAMES");
    end else if (answer[55:40] != {2'b00, 1'b0, RING_NODE, RX_FRAMES_ADDRESS}) begin
      fail($sformatf("answer %014h to the read of RX_FRAMES", answer));
    end else if (!answer[0] && answer[39:8] != acknowledged[31:0]) begin
      fail($sformatf("the read of RX_FRAMES was answered with %08h without the error flag, where the register file acknowledged %08h",
                     answer[39:8], acknowledged[31:0]));
    end

    // Wait for context initialization and for frames to be counted again
    repeat (INIT_CYCLES) @(posedge clk);
  endtask

  // Assert ring_rst_n just after the ring node has raised a read of PORT_ID and before the register
  // file has performed it, while the node's input register holds a data byte of a passing packet that
  // looks like a write request for this node. The request fields must hold while the register file
  // may still see the request, and PORT_ID must keep its value.
  task automatic ring_trial(input int order, input real start_delay);
    real closed_at;
    int quiet;
    logic [31:0] read_data;
    bit error_flag;
    bit found;

    // Write PORT_ID, which the read below must find unchanged
    ring_access(1'b1, PORT_ID_ADDRESS, {8'h00, PORT_ID_VALUE}, read_data, error_flag, found);
    if (!found || error_flag) begin
      fail("the write of PORT_ID was not answered, or answered with the error flag");
    end
    repeat (2) @(posedge ring_clk);

    // Send the read with a packet for another node behind it. The other packet's first byte is taken
    // in the cycle before the request rises, so that a byte that looks like a request for this node is
    // in the input register from then on.
    node_watching = 1'b0;
    node_changed_at = -1.0;
    queue_request(1'b0, RING_NODE, PORT_ID_ADDRESS, {8'h00, READ_FILLER});
    queue_idle(ring_latency - 7);
    ring_queue.push_back({1'b1, 1'b1, 1'b0, OTHER_NODE});
    for (int i = 0; i < 5; i++) begin
      ring_queue.push_back({1'b1, LOOKALIKE});
    end

    // Reset just after the request rises
    for (int i = 0; i < 20 && dut.u_ring_node.access_request !== 1'b1; i++) begin
      @(posedge ring_clk);
      #(SAMPLE_DELAY_NS);
    end
    if (dut.u_ring_node.access_request !== 1'b1) begin
      fail("the ring node raised no request for the read of PORT_ID");
      return;
    end
    #(start_delay - SAMPLE_DELAY_NS);
    node_before = {dut.u_ring_node.access_write, dut.u_ring_node.access_address, dut.u_ring_node.request_data};
    node_watching = 1'b1;
    if (dut.u_registers.access_acknowledge !== 1'b0) begin
      fail("the register file had performed the read before the reset");
    end
    if (ring_in_valid !== 1'b1 || ring_in_data !== LOOKALIKE) begin
      fail("the node's input register did not hold a byte that looks like a request for this node");
    end
    reset_in_order(RING, order);

    // End the reset
    repeat (3) @(posedge ring_clk);
    release_flops(RING);
    @(posedge ring_clk);
    #5.0;
    ring_rst_n = 1'b1;

    // Wait until the register file has seen the request low for three cycles
    quiet = 0;
    for (int i = 0; i < 200 && quiet < 3; i++) begin
      @(posedge clk);
      quiet = (dut.u_ring_node.access_request === 1'b0 && dut.u_registers.request_sync === 1'b0) ? quiet + 1 : 0;
    end
    closed_at = $realtime - 2.0 * clk_period_ns;
    node_watching = 1'b0;
    if (quiet < 3) begin
      fail("the register file still saw the request 200 cycles after the reset");
    end

    // Judge the request fields
    if (node_changed_at >= 0.0 && node_changed_at < closed_at) begin
      fail($sformatf("access_write, access_address and request_data changed from %0b, %02h, %08h to %0b, %02h, %08h at %0.2f ns, while the register file's request was up",
                     node_before[40], node_before[39:32], node_before[31:0], node_after[40], node_after[39:32],
                     node_after[31:0], node_changed_at));
    end

    // Check that no write reached PORT_ID
    repeat (4) @(posedge ring_clk);
    ring_access(1'b0, PORT_ID_ADDRESS, 32'd0, read_data, error_flag, found);
    if (!found || error_flag) begin
      fail("the read of PORT_ID after the reset was not answered, or answered with the error flag");
    end else if (read_data != {8'h00, PORT_ID_VALUE}) begin
      fail($sformatf("PORT_ID reads %08h after the reset, where %08h was written, so the register file performed an access that the ring did not issue",
                     read_data, {8'h00, PORT_ID_VALUE}));
    end
  endtask

  // Run one trial, and count it
  task automatic run_trial(input int domain, input int order, input real start_delay, input string name);
    trial_name = name;
    trial_errors = 0;
    if (domain == MAIN) begin
      main_trial(order, start_delay);
    end else begin
      ring_trial(order, start_delay);
    end
    if (trial_errors > 0) begin
      failed_trials++;
      $display("  %s: FAIL", trial_name);
    end else begin
      $display("  %s: pass", trial_name);
    end
  endtask

  // Find the flops that the reset input moves, then run every order of one case from each start. A
  // flop that the reset leaves as it is (one without a reset, or one that holds its reset value at
  // that point) is left to run in the trials, because no order can move it.
  task automatic run_case(input int domain);
    string kept;
    failed_trials = 0;
    case_errors = 0;
    probing = 1'b1;
    run_trial(domain, 0, START_DELAYS_NS[0], $sformatf("%s at once", group_name(domain, REST)));
    probing = 1'b0;
    kept = "";
    for (int group = 0; group < REST; group++) begin
      if (!moved[domain][group]) begin
        kept = {kept, " ", group_name(domain, group)};
      end
    end
    if (kept != "") begin
      $display("reset-order: %s leaves%s as it is, so no order forces it", group_name(domain, REST), kept);
    end
    $display("reset-order: %s alone, %0d orders from %0d starts", group_name(domain, REST), orders.size(), STARTS);
    foreach (orders[i]) begin
      for (int start = 0; start < STARTS; start++) begin
        run_trial(domain, orders[i], START_DELAYS_NS[start],
                  $sformatf("%s order %0d, start %0.0f ns (%s)", group_name(domain, REST), i + 1,
                            START_DELAYS_NS[start], order_name(domain, orders[i])));
      end
    end
    if (case_errors > REPORT_LIMIT) begin
      $display("reset-order: %0d more errors of %s alone not shown", case_errors - REPORT_LIMIT,
               group_name(domain, REST));
    end
    $display("reset-order: %s alone, %0d of %0d trials fail", group_name(domain, REST), failed_trials,
             orders.size() * STARTS + 1);
  endtask

  initial begin
    logic [55:0] answer;
    bit found;
    real requested_at;

    errors = 0;
    trial_name = "power-up";
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    registers_watching = 1'b0;
    node_watching = 1'b0;
    probing = 1'b0;
    list_orders();
    $display("reset-order: clk %0.2f ns, ring_clk %0.2f ns", clk_period_ns, RING_PERIOD_NS);

    // Hold both resets for four ring cycles, release them and wait for context initialization
    repeat (4) @(posedge ring_clk);
    #1.0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (INIT_CYCLES) @(posedge clk);

    // Measure the ring cycles from a request's first byte to the raised request
    trial_name = "setup";
    @(posedge ring_clk);
    requested_at = $realtime + RING_PERIOD_NS;
    queue_request(1'b0, RING_NODE, PORT_ID_ADDRESS, 32'd0);
    for (int i = 0; i < 20 && dut.u_ring_node.access_request !== 1'b1; i++) begin
      @(posedge ring_clk);
      #(SAMPLE_DELAY_NS);
    end
    ring_latency = int'(($realtime - SAMPLE_DELAY_NS - requested_at) / RING_PERIOD_NS);
    ring_answer(answer, found, 40);
    if (ring_latency < 7) begin
      fail($sformatf("the request rose %0d ring cycles after its first byte, before its last byte", ring_latency));
      ring_latency = 7;
    end
    $display("reset-order: a request rises %0d ring cycles after its first byte is taken", ring_latency);

    // Run both cases
    run_case(MAIN);
    run_case(RING);

    if (errors == 0) begin
      $display("RESET ORDER PASS");
    end else begin
      $display("RESET ORDER FAIL");
    end
    $finish;
  end

endmodule
