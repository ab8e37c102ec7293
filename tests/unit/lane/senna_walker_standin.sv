// Stand-in for the scan walker in the lane bench. It plays the bins that the
// bench queued for its slot, reads back every beat from the level RAM and
// checks it, and checks that its slot issues at most once in four cycles.
module senna_walker (
  input  logic         clk,
  input  logic         reset,
  input  logic [3:0]   start,
  input  logic [14:0]  start_info,
  input  logic         beat_valid,
  input  logic [5:0]   beat_address,
  input  logic         beat_last,
  output logic         ram_request,
  output logic [5:0]   ram_address,
  input  logic         ram_grant,
  input  logic [255:0] ram_read_data,
  output logic         bin_valid,
  output logic [7:0]   bin_context,
  output logic         bin_value,
  input  logic         bin_taken,
  output logic         walk_done,
  output logic [15:0]  bypass_bits
);
  import lane_bench_pkg::*;

  int slot;
  Script script;
  int position;
  int wait_cycles;
  int cycle;
  int last_taken;
  bit last_seen;
  logic [5:0] reads[$];
  bit checking;
  logic [5:0] checked_address;

  initial begin
    string path;
    path = $sformatf("%m");
    slot = -1;
    for (int index = path.len() - 2; index > 0; index--) begin
      if (path[index] == "[" && slot < 0) begin
        slot = path[index + 1] - "0";
      end
    end
    script = new();
  end

  always @(posedge clk) begin
    cycle++;
    if (reset) begin
      ram_request <= 1'b0;
      bin_valid <= 1'b0;
      walk_done <= 1'b0;
      bypass_bits <= '0;
      last_taken = -10;
    end else begin
      if (checking) begin
        check(ram_read_data == level_data[slot][checked_address],
              $sformatf("slot %0d level RAM word %0d reads back wrong", slot, checked_address));
        checking = 0;
      end
      if (ram_request && ram_grant) begin
        checking = 1;
        checked_address = ram_address;
        void'(reads.pop_front());
      end

      if (bin_taken) begin
        check(bin_valid, $sformatf("slot %0d bin taken while none is offered", slot));
        check(cycle - last_taken >= 4, $sformatf("slot %0d issued twice within four cycles", slot));
        last_taken = cycle;
        position++;
        wait_cycles = $urandom_range(script.gap, 0);
      end

      if (start[0]) begin
        check(scripts[slot].size() > 0, $sformatf("slot %0d started with no script", slot));
        if (scripts[slot].size() > 0) begin
          script = scripts[slot].pop_front();
        end
        position = 0;
        wait_cycles = $urandom_range(script.gap, 0);
        last_seen = 0;
        reads.delete();
        walk_done <= 1'b0;
      end
      if (beat_valid) begin
        reads.push_back(beat_address);
        last_seen = last_seen || beat_last;
      end

      if (wait_cycles > 0) begin
        wait_cycles--;
      end
      bin_valid <= !start[0] && position < script.contexts.size() && wait_cycles == 0;
      if (position < script.contexts.size()) begin
        bin_context <= 8'(script.contexts[position]);
        bin_value <= script.values[position];
      end
      ram_request <= reads.size() > 0;
      if (reads.size() > 0) begin
        ram_address <= reads[0];
      end
      if (!start[0] && position == script.contexts.size() && last_seen && reads.size() == 0 && !checking) begin
        walk_done <= 1'b1;
        bypass_bits <= 16'(script.bypass);
      end
    end
  end

endmodule
