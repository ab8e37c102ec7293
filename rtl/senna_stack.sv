// Snapshot stack of four depths of 256 contexts, striped over four single-port RAMs.
// A pass runs one command with a step counter. Reads are issued on even steps and the
// matching writes or snapshot writes three cycles later, when the read data sits in a
// register, so reads and writes of a RAM alternate. A COMMIT reads the held slot's
// private RAM through the lane's readout port four steps ahead of its stack reads.
module senna_stack (
  input  logic              clk,
  input  logic              reset,

  input  logic              init_fire,
  input  logic [5:0]        init_qp,
  input  logic              copy_fire,
  input  logic [1:0]        copy_source,
  input  logic [1:0]        copy_destination,
  input  logic              commit_fire,
  input  logic [3:0]        commit_index,
  input  logic [1:0]        commit_source,
  input  logic [1:0]        commit_destination,
  input  logic              select_fire,
  input  logic [1:0]        select_depth,
  input  logic              any_running,
  input  logic              select_hold,

  output logic              stack_free,
  output logic              select_waiting,
  output logic              select_loading,
  output logic [1:0]        select_target,
  output logic              pass_busy,
  output logic              epoch,
  output logic              loaded_valid,
  output logic [1:0]        loaded_depth,
  output logic [3:0]        stale_mark,
  output logic              loaded_written,
  output logic              commit_done,
  output logic [3:0]        commit_done_index,

  output logic [3:0]        rdo_valid,
  output logic [3:0][2:0]   rdo_slot,
  output logic [3:0][6:0]   rdo_addr,
  input  logic [3:0]        rdo_rvalid,
  input  logic [3:0][63:0]  rdo_data,
  input  logic [3:0][1:0]   rdo_dirty,
  output logic [3:0]        snap_valid,
  output logic [3:0][6:0]   snap_addr,
  output logic [3:0][63:0]  snap_data
);

  typedef enum logic [2:0] {
    Idle,
    Init,
    Copy,
    Commit,
    Select
  } pass_t;

  // Last steps of each pass, from the schedule in the comments below. A SELECT ends three
  // steps after its last snapshot write, so that the write is in the lanes' RAMs well
  // before a first beat can follow.
  localparam logic [8:0] InitLast = 9'd256;
  localparam logic [8:0] CopyLast = 9'd129;
  localparam logic [8:0] CommitLast = 9'd133;
  localparam logic [8:0] SelectLast = 9'd133;

  pass_t      pass;
  logic [8:0] step;
  logic [5:0] qp;
  logic [1:0] source;
  logic [1:0] destination;
  logic [3:0] slot_index;
  logic       select_full;
  logic [1:0] select_depth_held;
  logic       last_step;

  // Pass control
  logic select_start;
  logic select_now;
  logic [127:0] changed;

  // The dispatcher holds the start while the port may take a first beat in this cycle or a
  // current-epoch first beat is waiting for a free slot. Both come from flops, so the start
  // never races a beat that the port takes, and the load blocks first beats from here on.
  assign pass_busy = pass != Idle;
  assign select_start = select_waiting && !any_running && !pass_busy && !select_hold;
  assign select_loading = select_start || pass == Select;
  assign stack_free = !pass_busy && !select_start;
  assign select_now = loaded_valid && select_depth == loaded_depth && changed == 128'd0;

  always_comb begin
    case (pass)
      Init: last_step = step == InitLast;
      Copy: last_step = step == CopyLast;
      Commit: last_step = step == CommitLast;
      Select: last_step = step == SelectLast;
      default: last_step = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pass <= Idle;
      step <= '0;
    end else if (init_fire) begin
      pass <= Init;
      step <= '0;
    end else if (copy_fire) begin
      pass <= Copy;
      step <= '0;
    end else if (commit_fire) begin
      pass <= Commit;
      step <= '0;
    end else if (select_start) begin
      pass <= Select;
      step <= '0;
    end else if (last_step) begin
      pass <= Idle;
    end else if (pass_busy) begin
      step <= step + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (init_fire) begin
      qp <= init_qp;
    end
    if (copy_fire) begin
      source <= copy_source;
      destination <= copy_destination;
    end
    if (commit_fire) begin
      source <= commit_source;
      destination <= commit_destination;
      slot_index <= commit_index;
    end
    if (select_start) begin
      source <= select_depth_held;
      select_full <= !loaded_valid || select_depth_held != loaded_depth;
    end
  end

  // Stale marking at the start of a write pass
  always_comb begin
    stale_mark = 4'd0;
    if (init_fire) begin
      stale_mark = 4'b1111;
    end
    if (copy_fire) begin
      stale_mark = 4'd1 << copy_destination;
    end
    if (commit_fire) begin
      stale_mark = 4'd1 << commit_destination;
    end
  end

  // SELECT
  always_ff @(posedge clk) begin
    if (reset) begin
      epoch <= 1'b0;
      select_waiting <= 1'b0;
      loaded_valid <= 1'b0;
    end else begin
      if (select_fire) begin
        epoch <= !epoch;
        select_waiting <= !select_now;
      end
      if (pass == Select && last_step) begin
        select_waiting <= 1'b0;
        loaded_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_fire) begin
      select_depth_held <= select_depth;
    end
    if (pass == Select && last_step) begin
      loaded_depth <= source;
    end
  end

  assign select_target = select_depth_held;

  assign commit_done = pass == Commit && last_step;
  assign commit_done_index = slot_index;

  // Read issue
  // COMMIT reads word w of the start depth at step 4 + 2w, the other passes at step 2w.
  logic       read_issue;
  logic [5:0] read_word;
  logic [8:0] read_step;
  logic       select_low;
  logic       select_high;

  always_comb begin
    read_step = pass == Commit ? step - 9'd4 : step;
    read_word = read_step[6:1];
    read_issue = (pass == Copy || pass == Commit || pass == Select) && !read_step[0] && read_step < 9'd128;
    select_low = select_full || changed[{read_word, 1'b0}];
    select_high = select_full || changed[{read_word, 1'b1}];
    if (pass == Select && !select_low && !select_high) begin
      read_issue = 1'b0;
    end
  end

  // Read pipeline, with stage 1 at the RAM pins, stage 2 at the RAM output and stage 3 on
  // the registered data
  logic [3:1]      stage_valid;
  logic [3:1][5:0] stage_word;
  logic [3:1]      stage_low;
  logic [3:1]      stage_high;
  logic            high_valid;
  logic [5:0]      high_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      high_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:1], read_issue};
      high_valid <= stage_valid[3] && pass == Select && stage_high[3];
    end
  end

  always_ff @(posedge clk) begin
    stage_word <= {stage_word[2:1], read_word};
    stage_low <= {stage_low[2:1], select_low};
    stage_high <= {stage_high[2:1], select_high};
    high_word <= stage_word[3];
  end

  // Stack RAMs and their pin registers
  logic [3:0]       ram_enable;
  logic             ram_write;
  logic [7:0]       ram_address;
  logic [3:0][31:0] ram_write_data;
  logic [3:0][31:0] ram_read_data;
  logic [3:0][31:0] read_data;

  for (genvar ram = 0; ram < 4; ram++) begin : g_ram
    senna_stack_ram u_ram (
      .clk        (clk),
      .enable     (ram_enable[ram]),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (ram_write_data[ram]),
      .read_data  (ram_read_data[ram])
    );
  end

  // Read data is valid only in the cycle after the read, so we capture it there.
  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      read_data <= ram_read_data;
    end
  end

  // INIT values, computed one step ahead of the write
  logic             init_valid;
  logic [7:0]       init_address;
  logic [3:0][5:0]  init_value;
  logic [3:0][31:0] init_state;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_valid <= 1'b0;
    end else begin
      init_valid <= pass == Init && step < 9'd256;
    end
  end

  always_ff @(posedge clk) begin
    init_address <= step[7:0];
    for (int ram = 0; ram < 4; ram++) begin
      init_value[ram] <= senna_tables_pkg::context_init_value({step[5:0], 2'(ram)});
    end
  end

  function automatic logic [31:0] qp_state(input logic [5:0] value, input logic [5:0] qp_in);
    logic signed [3:0]  slope;
    logic signed [7:0]  offset;
    logic signed [7:0]  level;
    logic signed [11:0] product;
    logic signed [11:0] sum;
    logic [6:0]         pre;
    slope = $signed({1'b0, value[5:3]}) - 4'sd4;
    offset = $signed({1'b0, 4'd0, value[2:0]}) * 8'sd18 + 8'sd1;
    level = $signed({2'b00, qp_in}) - 8'sd16;
    product = 12'(slope) * 12'(level);
    sum = (product >>> 1) + 12'(offset);
    if (sum < 12'sd1) begin
      pre = 7'd1;
    end else if (sum > 12'sd127) begin
      pre = 7'd127;
    end else begin
      pre = sum[6:0];
    end
    return {2'b00, pre, 8'd0, pre, 8'd0};
  endfunction

  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      init_state[ram] = qp_state(init_value[ram], qp);
    end
  end

  // COMMIT readout. Word k of the private RAM is requested at step k and sits in
  // private_data at step k + 6, and we keep the even word in private_low.
  logic             readout_issue;
  logic [3:0]       rvalid_sample;
  logic [3:0][63:0] data_sample;
  logic [3:0][1:0]  dirty_sample;
  logic             private_valid;
  logic [63:0]      private_data;
  logic [1:0]       private_dirty;
  logic [63:0]      private_low;
  logic [1:0]       dirty_low;

  assign readout_issue = pass == Commit && step < 9'd128;

  for (genvar lane = 0; lane < 4; lane++) begin : g_readout
    always_ff @(posedge clk) begin
      if (reset) begin
        rdo_valid[lane] <= 1'b0;
      end else begin
        rdo_valid[lane] <= readout_issue && slot_index[3:2] == lane;
      end
    end

    always_ff @(posedge clk) begin
      if (readout_issue && slot_index[3:2] == lane) begin
        rdo_slot[lane] <= {1'b0, slot_index[1:0]};
        rdo_addr[lane] <= step[6:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    rvalid_sample <= rdo_rvalid;
    data_sample <= rdo_data;
    dirty_sample <= rdo_dirty;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      private_valid <= 1'b0;
    end else begin
      private_valid <= pass == Commit && rvalid_sample[slot_index[3:2]];
    end
  end

  always_ff @(posedge clk) begin
    private_data <= data_sample[slot_index[3:2]];
    private_dirty <= dirty_sample[slot_index[3:2]];
    if (private_valid && !step[0]) begin
      private_low <= private_data;
      dirty_low <= private_dirty;
    end
  end

  // Final state of contexts 4w to 4w+3 of the committed slot, each from its private word
  // if dirty, else from the start depth.
  logic [3:0]       commit_dirty;
  logic [3:0][31:0] commit_private;
  logic [3:0][31:0] commit_state;
  logic             commit_all;

  assign commit_dirty = {private_dirty, dirty_low};
  assign commit_private = {private_data, private_low};
  assign commit_all = source != destination;

  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      commit_state[ram] = commit_dirty[ram] ? commit_private[ram] : read_data[ram];
    end
  end

  // Write issue
  logic       write_issue;
  logic [3:0] write_enable;
  logic [7:0] write_address;

  always_comb begin
    write_issue = 1'b0;
    write_enable = 4'b0000;
    write_address = {destination, stage_word[3]};
    case (pass)
      Init: begin
        write_issue = init_valid;
        write_enable = 4'b1111;
        write_address = init_address;
      end
      Copy: begin
        write_issue = stage_valid[3];
        write_enable = 4'b1111;
      end
      Commit: begin
        write_issue = stage_valid[3];
        write_enable = commit_all ? 4'b1111 : commit_dirty;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_enable <= 4'b0000;
      ram_write <= 1'b0;
    end else if (write_issue) begin
      ram_enable <= write_enable;
      ram_write <= 1'b1;
    end else if (read_issue) begin
      ram_enable <= 4'b1111;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= 4'b0000;
      ram_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue) begin
      ram_address <= write_address;
    end else if (read_issue) begin
      ram_address <= {source, read_word};
    end
    if (write_issue) begin
      case (pass)
        Init: ram_write_data <= init_state;
        Commit: ram_write_data <= commit_state;
        default: ram_write_data <= read_data;
      endcase
    end
  end

  // The loaded depth has been written since it was loaded. A slot that starts then reads the
  // old snapshot copy, so it starts stale; its clean contexts no longer match the depth.
  always_ff @(posedge clk) begin
    if (reset || (pass == Select && last_step)) begin
      loaded_written <= 1'b0;
    end else if (loaded_valid && stale_mark[loaded_depth]) begin
      loaded_written <= 1'b1;
    end
  end

  // Words of the loaded depth changed since it was loaded
  always_ff @(posedge clk) begin
    if (reset || (pass == Select && last_step)) begin
      changed <= '0;
    end else if (write_issue && loaded_valid && write_address[7:6] == loaded_depth) begin
      if (write_enable[0] || write_enable[1]) begin
        changed[{write_address[5:0], 1'b0}] <= 1'b1;
      end
      if (write_enable[2] || write_enable[3]) begin
        changed[{write_address[5:0], 1'b1}] <= 1'b1;
      end
    end
  end

  // Snapshot writes, the same in every lane. The low word of stack word w goes at stage 3
  // and the high word one cycle later.
  logic        snap_issue;
  logic [6:0]  snap_word;
  logic [63:0] snap_value;

  always_comb begin
    snap_issue = 1'b0;
    snap_word = {stage_word[3], 1'b0};
    snap_value = {read_data[1], read_data[0]};
    if (pass == Select && stage_valid[3] && stage_low[3]) begin
      snap_issue = 1'b1;
    end
    if (high_valid) begin
      snap_issue = 1'b1;
      snap_word = {high_word, 1'b1};
      snap_value = {read_data[3], read_data[2]};
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_snapshot
    always_ff @(posedge clk) begin
      if (reset) begin
        snap_valid[lane] <= 1'b0;
      end else begin
        snap_valid[lane] <= snap_issue;
      end
    end

    always_ff @(posedge clk) begin
      if (snap_issue) begin
        snap_addr[lane] <= snap_word;
        snap_data[lane] <= snap_value;
      end
    end
  end

endmodule
