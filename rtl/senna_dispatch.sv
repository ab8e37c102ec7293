// Coefficient port, slot table and the lanes' load registers.
// A beat is placed in the cycle the port takes it, so the lanes' load registers are the
// port's registers. A first beat takes the slot chosen in the cycle before, and the other
// beats follow the open candidate. coef_ready comes from a flop, so we decide it a cycle
// ahead from the beat that the sender holds on the port. Until a pending SELECT starts its
// load, first beats of the epoch it ends are still placed, and we hold the SELECT back
// while such a beat waits for a slot. The epoch bit tells only two epochs apart, so a first
// beat presented behind two or more SELECTs belongs to the latest epoch whose bit it carries.
module senna_dispatch (
  input  logic             clk,
  input  logic             reset,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             coef_valid,
  output logic             coef_ready,
  input  logic [255:0]     coef_data,
  input  logic [31:0]      coef_desc,
  output logic             stall_event,

  input  logic             ports_open,
  input  logic [3:0]       lane_enable,
  input  logic             epoch,
  input  logic             loaded_valid,
  input  logic [1:0]       loaded_depth,
  input  logic             select_waiting,
  input  logic [1:0]       queue_selects,
  input  logic             select_block,
  input  logic [3:0]       stale_mark,
  input  logic             loaded_written,

  input  logic             accept,
  input  logic [3:0]       accept_index,
  input  logic             release_fire,
  input  logic             commit_fire,
  input  logic [3:0]       command_index,
  input  logic             commit_done,
  input  logic [3:0]       commit_done_index,

  output logic [15:0][1:0] slot_state,
  output logic [15:0][12:0] slot_tag,
  output logic [15:0]      slot_hold,
  output logic [15:0]      slot_epoch,
  output logic [15:0]      slot_stale,
  output logic [15:0][1:0] slot_start,
  output logic             any_running,
  output logic             first_waiting,
  output logic             select_hold,

  output logic [3:0]       load_valid,
  output logic [3:0][2:0]  load_slot,
  output logic [3:0]       load_first,
  output logic [3:0]       load_last,
  output logic [3:0][5:0]  load_addr,
  output logic [3:0][14:0] load_info,
  output logic [3:0][255:0] load_data
);

  localparam logic [1:0] Free = 2'd0;
  localparam logic [1:0] Running = 2'd1;
  localparam logic [1:0] Held = 2'd2;
  localparam logic [1:0] Committing = 2'd3;

  // Beat on the port
  logic       transfer;
  logic       beat_first;
  logic       beat_ends;
  logic [2:0] first_column;
  logic [2:0] first_row;
  logic [5:0] port_addr;

  assign transfer = coef_valid && coef_ready;
  assign beat_first = coef_desc[31];

  // The last subblock uses only the bits of last_x and last_y inside the block.
  always_comb begin
    first_column = coef_desc[9:7] & ~(3'b111 << coef_desc[1:0]);
    first_row = coef_desc[14:12] & ~(3'b111 << coef_desc[3:2]);
    port_addr = beat_first ? {first_row, first_column} : coef_desc[5:0];
  end

  // Subblock 0 comes last in coding order, so a beat for it ends the candidate.
  assign beat_ends = coef_desc[30] || port_addr == 6'd0;

  // Slot choice, registered
  logic       have_free_next;
  logic [1:0] choice_lane;
  logic [1:0] choice_slot;
  logic [3:0] choice_index;
  assign choice_index = {choice_lane, choice_slot};

  // Beat routing
  // A first beat while a candidate is open closes it with an empty subblock 0, which reads
  // the same as a subblock that was not sent and tells the walker every subblock is known.
  // When the first beat is taken at once, the close goes out in the next cycle, in which
  // coef_ready is low.
  logic       open;
  logic       open_next;
  logic [1:0] open_lane;
  logic [1:0] open_slot;
  logic       close_pending;
  logic [1:0] closing_lane;
  logic [1:0] closing_slot;
  logic       fire;
  logic       follow_beat;
  logic       close_now;
  logic       close_beat;
  logic       beat_valid;
  logic [1:0] beat_lane;
  logic [1:0] beat_slot;

  assign fire = transfer && beat_first;
  assign follow_beat = transfer && !beat_first && open;
  assign close_now = coef_valid && beat_first && open && !transfer && !close_pending;
  assign close_beat = close_pending || close_now;
  assign beat_valid = fire || follow_beat || close_beat;

  always_comb begin
    if (fire) begin
      beat_lane = choice_lane;
      beat_slot = choice_slot;
    end else if (close_pending) begin
      beat_lane = closing_lane;
      beat_slot = closing_slot;
    end else begin
      beat_lane = open_lane;
      beat_slot = open_slot;
    end
  end

  always_comb begin
    open_next = open;
    if (fire) begin
      open_next = !beat_ends;
    end else if (close_now || (follow_beat && beat_ends)) begin
      open_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      open <= open_next;
      close_pending <= fire && open;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      open_lane <= choice_lane;
      open_slot <= choice_slot;
      closing_lane <= open_lane;
      closing_slot <= open_slot;
    end
  end

  // Epoch of the first beat on the port
  // The epoch toggles when a SELECT leaves the command queue, so while it waits or loads
  // the current epoch is the one before it. A new first beat counts the SELECTs taken in
  // earlier cycles that have not finished, and waits for as many of them as lie between the
  // current epoch and the latest epoch with its bit. Each change of the current epoch is one
  // SELECT finished.
  logic       current_epoch;
  logic       current_epoch_q;
  logic       epoch_moved;
  logic [1:0] outstanding;
  logic       beat_new;
  logic [1:0] ahead_new;
  logic [1:0] ahead_kept;
  logic [1:0] ahead;
  logic [1:0] ahead_q;
  logic       beat_current;
  logic       waiting_first;
  logic       waiting_epoch;

  assign current_epoch = epoch ^ select_waiting;
  assign epoch_moved = current_epoch != current_epoch_q;
  assign outstanding = queue_selects + 2'(select_waiting);
  assign beat_new = coef_valid && beat_first && !waiting_first;

  always_comb begin
    if (coef_desc[16] == (current_epoch ^ outstanding[0])) begin
      ahead_new = outstanding;
    end else if (outstanding != 2'd0) begin
      ahead_new = outstanding - 2'd1;
    end else begin
      ahead_new = 2'd0;
    end
  end

  assign ahead_kept = ahead_q - 2'(ahead_q != 2'd0 && epoch_moved);
  assign ahead = beat_new ? ahead_new : ahead_kept;
  assign beat_current = ahead == 2'd0 && coef_desc[16] == current_epoch;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_epoch_q <= 1'b0;
      ahead_q <= 2'd0;
    end else begin
      current_epoch_q <= current_epoch;
      ahead_q <= ahead;
    end
  end

  // Ready for the next cycle
  logic first_ok;
  logic same_beat;
  logic ready_next;

  assign first_ok = ports_open && loaded_valid && !select_block && have_free_next;
  assign same_beat = coef_valid && !transfer;

  always_comb begin
    if (same_beat) begin
      ready_next = !beat_first || (first_ok && !open_next && beat_current);
    end else if (transfer) begin
      ready_next = first_ok && !(fire && open);
    end else begin
      ready_next = 1'b0;
    end
  end

  // The raw reset input also clears ready, so that the port takes nothing in the first
  // cycle in which the registered reset holds the logic.
  always_ff @(posedge clk) begin
    if (reset) begin
      coef_ready <= 1'b0;
    end else begin
      coef_ready <= rst_n && ports_open && ready_next;
    end
  end

  // First beat waiting on the port, registered
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_first <= 1'b0;
    end else begin
      waiting_first <= same_beat && beat_first;
    end
  end

  always_ff @(posedge clk) begin
    waiting_epoch <= coef_desc[16];
  end

  // Stalls count from the first edge that sees rst_n high, as the port does.
  always_ff @(posedge clk) begin
    stall_event <= rst_n && coef_valid && !coef_ready;
  end

  // Load registers, one set per lane
  // A lane reads its load registers only in a cycle in which its load_valid is set, so they
  // load whenever a beat may go to the lane: a coefficient on the port while the lane holds
  // the registered slot choice or the open candidate, or a pending close into it. That
  // covers every beat to the lane, and the enable is two gates from the port, where the exact
  // lane decode fanned out from the coefficient port and missed setup into the clock gates
  // and the load registers by up to 168 ps at the top's global route. load_valid stays exact.
  // make prove-load-enable proves that to_lane implies may_load in every state.
  for (genvar lane = 0; lane < 4; lane++) begin : g_load
    logic         to_lane;
    logic         may_load;
    logic         data_clk;
    logic [255:0] data;
    assign to_lane = beat_valid && beat_lane == lane;
    assign may_load = (coef_valid && (choice_lane == lane || open_lane == lane))
                      || (close_pending && closing_lane == lane);

    always_ff @(posedge clk) begin
      if (reset) begin
        load_valid[lane] <= 1'b0;
      end else begin
        load_valid[lane] <= to_lane;
      end
    end

    always_ff @(posedge clk) begin
      if (may_load) begin
        load_slot[lane] <= {1'b0, beat_slot};
        load_first[lane] <= fire;
        load_last[lane] <= close_beat || beat_ends;
        load_addr[lane] <= close_beat ? 6'd0 : port_addr;
        load_info[lane] <= coef_desc[14:0];
      end
    end

    senna_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (may_load),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    // A closing beat carries zero data. The zero is applied behind the register, from a flag
    // taken on the same gated clock, because the closing decode comes from the coefficient
    // port and fanned out to all 1,024 data bits ahead of the registers (setup -170.3 ps at the
    // top's global route). The value at load_data in each cycle with load_valid is unchanged.
    logic data_zero;

    always_ff @(posedge data_clk) begin
      data <= coef_data;
      data_zero <= close_beat;
    end

    assign load_data[lane] = data_zero ? 256'd0 : data;
  end

  // Slot table
  logic [15:0] free;
  logic [15:0] running;

  for (genvar index = 0; index < 16; index++) begin : g_slot
    assign free[index] = slot_state[index] == Free;
    assign running[index] = slot_state[index] == Running;
  end

  assign any_running = |running;

  // A waiting first beat of the current epoch will get a slot without any command when an
  // enabled lane has a free or running slot. Held slots need a COMMIT or RELEASE, which may
  // wait for the SELECT, so they do not count. The hold stays while the ports are closed by
  // an APB reset, since the beat is still taken in its epoch once they reopen.
  logic [15:0] will_free;

  for (genvar index = 0; index < 16; index++) begin : g_will_free
    assign will_free[index] = lane_enable[index / 4] && (free[index] || running[index]);
  end

  assign first_waiting = waiting_first && ahead_kept == 2'd0 && waiting_epoch == current_epoch
                      && loaded_valid && |will_free;
  assign select_hold = coef_ready || first_waiting;

  for (genvar index = 0; index < 16; index++) begin : g_table
    logic start_here;
    logic commit_here;
    assign start_here = fire && choice_index == index;
    assign commit_here = commit_fire && command_index == index;

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_state[index] <= Free;
      end else if (start_here) begin
        slot_state[index] <= Running;
      end else if (accept && accept_index == index) begin
        slot_state[index] <= slot_hold[index] ? Held : Free;
      end else if (release_fire && command_index == index) begin
        slot_state[index] <= Free;
      end else if (commit_here) begin
        slot_state[index] <= Committing;
      end else if (commit_done && commit_done_index == index) begin
        slot_state[index] <= Free;
      end
    end

    always_ff @(posedge clk) begin
      if (start_here) begin
        slot_tag[index] <= coef_desc[29:17];
        slot_epoch[index] <= coef_desc[16];
        slot_hold[index] <= coef_desc[15];
        slot_start[index] <= loaded_depth;
      end
    end

    // A write to a slot's start depth makes it stale, except for the slot being committed.
    // The write counts at the start of its pass. A slot that starts after a write into the
    // loaded depth starts stale, since its lane's snapshot copy is older than the depth.
    always_ff @(posedge clk) begin
      if (start_here) begin
        slot_stale[index] <= loaded_written || stale_mark[loaded_depth];
      end else if ((running[index] || slot_state[index] == Held) && stale_mark[slot_start[index]]
                   && !commit_here) begin
        slot_stale[index] <= 1'b1;
      end
    end
  end

  // Lane with the most free slots, the lowest lane on a tie, and its lowest free slot
  function automatic logic [4:0] choose(input logic [15:0] slots_free, input logic [3:0] enable);
    logic [3:0][2:0] count;
    logic [3:1]      best;
    logic [1:0]      lane;
    logic [3:0]      lane_free;
    logic [1:0]      slot;
    for (int l = 0; l < 4; l++) begin
      count[l] = enable[l] ? 3'(slots_free[4 * l]) + 3'(slots_free[4 * l + 1])
                           + 3'(slots_free[4 * l + 2]) + 3'(slots_free[4 * l + 3]) : 3'd0;
    end

    // Lane l wins with more free slots than every lower lane and no fewer than every higher
    // one. Lane 0 wins when no other lane does.
    for (int l = 1; l < 4; l++) begin
      best[l] = 1'b1;
      for (int m = 0; m < 4; m++) begin
        if (m < l && count[m] >= count[l]) begin
          best[l] = 1'b0;
        end
        if (m > l && count[m] > count[l]) begin
          best[l] = 1'b0;
        end
      end
    end
    lane = {best[2] || best[3], best[1] || best[3]};
    lane_free = slots_free[4 * lane +: 4];
    slot = lane_free[0] ? 2'd0 : lane_free[1] ? 2'd1 : lane_free[2] ? 2'd2 : lane_free[3] ? 2'd3 : 2'd0;
    return {count[lane] != 3'd0, lane, slot};
  endfunction

  // A slot whose result leaves the port in this cycle counts as free for the next choice.
  // rate_ready and coef_valid arrive late, so we compute the four choices with and without
  // that result and this cycle's first beat, and select one at the end.
  logic [15:0]     freed;
  logic [15:0]     taken;
  logic [3:0][4:0] choices;
  logic [4:0]      choice_next;

  always_comb begin
    freed = '0;
    freed[accept_index] = !slot_hold[accept_index];
    taken = '0;
    taken[choice_index] = 1'b1;
    choices[0] = choose(free, lane_enable);
    choices[1] = choose(free | freed, lane_enable);
    choices[2] = choose(free & ~taken, lane_enable);
    choices[3] = choose((free | freed) & ~taken, lane_enable);
  end

  assign choice_next = choices[{fire, accept}];
  assign have_free_next = choice_next[4];

  always_ff @(posedge clk) begin
    if (reset) begin
      choice_lane <= 2'd0;
      choice_slot <= 2'd0;
    end else begin
      {choice_lane, choice_slot} <= choice_next[3:0];
    end
  end

endmodule
