// Recovery controller

module ere_recovery
  import ere_pkg::*;
#(
  parameter int RECOVERY_SLOTS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [15:0]               prescale,
  input  logic [15:0]               timeout,

  // reservations
  output logic                      slot_reserved [2],
  output logic [SLOT_BITS-1:0]      reserved_slot [2],

  // allocations and rewind commands
  input  logic                      alloc_valid [2],
  input  rewind_command_t           alloc_command [2],
  output logic                      rewind_valid [2],
  output rewind_command_t           rewind_command [2],

  // stops and ends
  output logic                      stop_valid [2],
  output logic [SLOT_BITS-1:0]      stop_slot [2],
  output logic [15:0]               stop_key [2],
  input  logic                      done_valid [2],
  input  logic [SLOT_BITS-1:0]      done_slot [2],

  // register file
  output logic [RECOVERY_SLOTS-1:0] slot_busy,
  output logic [1:0]                slot_timeout,

  // slots whose timer has run out, for the transmit sequencers
  output logic [RECOVERY_SLOTS-1:0] slot_timed_out
);

  logic [15:0] prescale_count;
  logic tick;
  logic parity;

  logic [RECOVERY_SLOTS-1:0] allocate;
  logic [RECOVERY_SLOTS-1:0] allocate_by_port1;
  logic [RECOVERY_SLOTS-1:0] release_by_port [2];
  logic [RECOVERY_SLOTS-1:0] release_slot;
  logic [RECOVERY_SLOTS-1:0] busy;
  logic [RECOVERY_SLOTS-1:0] busy_next;
  logic [RECOVERY_SLOTS-1:0] expiring;
  logic [RECOVERY_SLOTS-1:0] expire;
  logic [RECOVERY_SLOTS-1:0] stop_pending;
  logic [RECOVERY_SLOTS-1:0] stop_taken;
  logic [RECOVERY_SLOTS-1:0] timer_zero;
  logic [RECOVERY_SLOTS-1:0] timer_zero_next;
  logic [RECOVERY_SLOTS-1:0] owner;
  logic [15:0] key [RECOVERY_SLOTS];

  logic [RECOVERY_SLOTS-1:0] free_next;
  logic free_found;
  logic single_free;
  logic [SLOT_BITS-1:0] lowest_free;
  logic [SLOT_BITS-1:0] highest_free;
  logic reservation_held [2];
  logic [SLOT_BITS-1:0] reservation_slot [2];

  logic [RECOVERY_SLOTS-1:0] stop_candidate [2];
  logic [RECOVERY_SLOTS-1:0] stop_select [2];
  logic stop_found [2];
  logic [SLOT_BITS-1:0] stop_choice [2];
  logic [15:0] stop_choice_key [2];

  // count prescaler ticks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale_count <= 16'd0;
      tick <= 1'b0;
    end else if (prescale_count >= prescale) begin
      prescale_count <= 16'd0;
      tick <= 1'b1;
    end else begin
      prescale_count <= prescale_count + 16'd1;
      tick <= 1'b0;
    end
  end

  // toggle the cycle parity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else begin
      parity <= !parity;
    end
  end

  // decode allocations and ends
  always_comb begin
    for (int i = 0; i < RECOVERY_SLOTS; i++) begin
      allocate_by_port1[i] = alloc_valid[1] && alloc_command[1].slot == SLOT_BITS'(i);
      allocate[i] = allocate_by_port1[i] || (alloc_valid[0] && alloc_command[0].slot == SLOT_BITS'(i));
      release_by_port[0][i] = busy[i] && done_valid[0] && done_slot[0] == SLOT_BITS'(i);
      release_by_port[1][i] = busy[i] && done_valid[1] && done_slot[1] == SLOT_BITS'(i);
    end
  end

  assign release_slot = release_by_port[0] | release_by_port[1];
  assign busy_next = allocate | (busy & ~release_slot);

  // A slot whose recovery ends in the cycle its timer runs out is freed without
  // a stop or a time-out, because the recovery ended in time.
  assign expire = busy & ~expiring & timer_zero & ~release_slot;

  // hold the slot state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      expiring <= '0;
      stop_pending <= '0;
    end else begin
      busy <= busy_next;
      expiring <= (expiring | expire) & ~release_slot;
      stop_pending <= (stop_pending | expire) & ~release_slot & ~stop_taken;
    end
  end

  assign slot_busy = busy;

  // keep the owner, key and timer of each slot
  for (genvar i = 0; i < RECOVERY_SLOTS; i++) begin : g_slot
    logic key_clk;
    logic timer_clk;
    logic timer_enable;
    logic slot_owner;
    logic [15:0] slot_key;
    logic [15:0] timer;

    ere_clock_gate u_key_gate (
      .clk(clk),
      .enable(allocate[i]),
      .scan_en(scan_en),
      .gated_clk(key_clk)
    );

    always_ff @(posedge key_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_owner <= 1'b0;
        slot_key <= 16'h0000;
      end else if (allocate_by_port1[i]) begin
        slot_owner <= 1'b1;
        slot_key <= alloc_command[1].key;
      end else begin
        slot_owner <= 1'b0;
        slot_key <= alloc_command[0].key;
      end
    end

    assign owner[i] = slot_owner;
    assign key[i] = slot_key;

    // Count down only on a tick, and stop at zero.
    assign timer_enable = allocate[i] || (tick && busy[i] && !timer_zero[i]);

    ere_clock_gate u_timer_gate (
      .clk(clk),
      .enable(timer_enable),
      .scan_en(scan_en),
      .gated_clk(timer_clk)
    );

    always_ff @(posedge timer_clk or negedge rst_n) begin
      if (!rst_n) begin
        timer <= 16'h0000;
      end else if (allocate[i]) begin
        timer <= timeout;
      end else begin
        timer <= timer - 16'd1;
      end
    end

    assign timer_zero[i] = timer == 16'h0000;

    // predict the zero that the next edge loads
    always_comb begin
      if (allocate[i]) begin
        timer_zero_next[i] = timeout == 16'h0000;
      end else if (timer_enable) begin
        timer_zero_next[i] = timer == 16'h0001;
      end else begin
        timer_zero_next[i] = timer_zero[i];
      end
    end
  end

  // A stop reaches its port two or more cycles after the timer runs out, so the sequencers also get
  // this copy of the run-out timers, which is set in the cycle a timer reaches zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_timed_out <= '0;
    end else begin
      slot_timed_out <= busy_next & timer_zero_next;
    end
  end

  // find the free slots of the next cycle
  assign free_next = ~busy_next;

  always_comb begin
    free_found = 1'b0;
    lowest_free = '0;
    highest_free = '0;
    for (int i = RECOVERY_SLOTS - 1; i >= 0; i--) begin
      if (free_next[i]) begin
        free_found = 1'b1;
        lowest_free = SLOT_BITS'(i);
      end
    end
    for (int i = 0; i < RECOVERY_SLOTS; i++) begin
      if (free_next[i]) begin
        highest_free = SLOT_BITS'(i);
      end
    end
  end

  assign single_free = free_found && lowest_free == highest_free;

  // reserve a cycle ahead, the last free slot by parity
  // Port 0 takes the lowest and port 1 the highest free slot, so the two
  // reservations differ whenever two or more slots are free.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reservation_held[0] <= 1'b0;
      reservation_held[1] <= 1'b0;
      reservation_slot[0] <= '0;
      reservation_slot[1] <= '0;
    end else begin
      reservation_held[0] <= free_found && (!single_free || parity);
      reservation_held[1] <= free_found && (!single_free || !parity);
      reservation_slot[0] <= lowest_free;
      reservation_slot[1] <= highest_free;
    end
  end

  // withdraw a slot that the other port took in the previous cycle
  // A reservation was formed before the other port's allocation of the same
  // slot was known, so drop it for the one cycle in which that allocation is
  // still on its way into the slot state.
  for (genvar p = 0; p < 2; p++) begin : g_reservation
    assign slot_reserved[p] = reservation_held[p]
        && !(alloc_valid[1 - p] && alloc_command[1 - p].slot == reservation_slot[p]);
    assign reserved_slot[p] = reservation_slot[p];
  end

  // choose one stop a port, lowest slot first
  always_comb begin
    stop_taken = '0;
    for (int p = 0; p < 2; p++) begin
      stop_found[p] = 1'b0;
      stop_choice[p] = '0;
      for (int i = 0; i < RECOVERY_SLOTS; i++) begin
        stop_candidate[p][i] = stop_pending[i] && !release_slot[i] && owner[i] == p[0];
      end
      for (int i = RECOVERY_SLOTS - 1; i >= 0; i--) begin
        if (stop_candidate[p][i]) begin
          stop_found[p] = 1'b1;
          stop_choice[p] = SLOT_BITS'(i);
        end
      end
      stop_choice_key[p] = 16'h0000;
      for (int i = 0; i < RECOVERY_SLOTS; i++) begin
        stop_select[p][i] = stop_found[p] && stop_choice[p] == SLOT_BITS'(i);
        if (stop_select[p][i]) begin
          stop_choice_key[p] = stop_choice_key[p] | key[i];
        end
      end
      stop_taken = stop_taken | stop_select[p];
    end
  end

  // send stops and time-outs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        stop_valid[p] <= 1'b0;
        stop_slot[p] <= '0;
        stop_key[p] <= 16'h0000;
      end
      slot_timeout <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        stop_valid[p] <= stop_found[p];
        stop_slot[p] <= stop_choice[p];
        stop_key[p] <= stop_choice_key[p];
        slot_timeout[p] <= |(release_by_port[p] & expiring);
      end
    end
  end

  // forward each allocation as the rewind command
  for (genvar p = 0; p < 2; p++) begin : g_rewind
    logic command_clk;
    rewind_command_t command;

    ere_clock_gate u_command_gate (
      .clk(clk),
      .enable(alloc_valid[p]),
      .scan_en(scan_en),
      .gated_clk(command_clk)
    );

    always_ff @(posedge command_clk or negedge rst_n) begin
      if (!rst_n) begin
        command <= '0;
      end else begin
        command <= alloc_command[p];
      end
    end

    assign rewind_command[p] = command;
  end

  // mark each rewind command valid for one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewind_valid[0] <= 1'b0;
      rewind_valid[1] <= 1'b0;
    end else begin
      rewind_valid[0] <= alloc_valid[0];
      rewind_valid[1] <= alloc_valid[1];
    end
  end

endmodule
