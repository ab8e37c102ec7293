// Four-state check of senna_lane's control outputs after reset
`timescale 1ps / 1ps
module senna_lane_fourstate_tb;

  // The lane registers rst_n once, so its outputs are quiet from the second edge in reset.
  localparam int RESET_CYCLES = 24;
  localparam int SETTLE_CYCLES = 2;
  localparam int RUN_CYCLES = 300;

  logic clk;
  logic rst_n;
  logic load_valid;
  logic [2:0] load_slot;
  logic load_first;
  logic load_last;
  logic [5:0] load_addr;
  logic [14:0] load_info;
  logic [255:0] load_data;
  logic res_valid;
  logic [46:0] res_data;
  logic res_take;
  logic rdo_valid;
  logic [2:0] rdo_slot;
  logic [6:0] rdo_addr;
  logic rdo_rvalid;
  logic [63:0] rdo_data;
  logic [1:0] rdo_dirty;
  logic snap_valid;
  logic [6:0] snap_addr;
  logic [63:0] snap_data;
  logic [3:0] slot_running;
  logic cfg_enable;
  logic evt_bin;
  logic evt_done;
  logic [15:0] evt_bypass;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  senna_lane dut (.*);

  // Idle inputs
  // The top drives the request bits low and the lane enabled after its reset. Slot numbers,
  // addresses and data stay X, as they count only with a request.
  initial begin
    load_valid = 1'b0;
    res_take = 1'b0;
    rdo_valid = 1'b0;
    snap_valid = 1'b0;
    cfg_enable = 1'b1;
    scan_en = 1'b0;
  end

  // Clock and reset
  int cycles = 0;

  initial begin
    clk = 1'b0;
    forever begin
      #471 clk = 1'b1;
      #472 clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
  end

  initial begin
    rst_n = 1'b0;
    wait (cycles == RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
  end

  // Checks
  string unknown_names[$];
  string unknown_reports[$];
  int samples = 0;

  task automatic check(input string name, input logic unknown);
    bit seen;
    samples++;
    seen = 1'b0;
    foreach (unknown_names[index]) begin
      seen |= unknown_names[index] == name;
    end
    if (unknown && !seen) begin
      unknown_names.push_back(name);
      unknown_reports.push_back($sformatf("%s unknown at %0t ps, clk cycle %0d", name, $time, cycles));
    end
  endtask

  always @(negedge clk) begin
    if (cycles >= SETTLE_CYCLES) begin
      check("res_valid", $isunknown(res_valid));
      check("rdo_rvalid", $isunknown(rdo_rvalid));
      check("slot_running", $isunknown(slot_running));
      check("evt_bin", $isunknown(evt_bin));
      check("evt_done", $isunknown(evt_done));
    end
  end

  // Verdict
  initial begin
    wait (cycles == RUN_CYCLES);
    @(negedge clk);
    $display("fourstate: %0d samples over %0d clk cycles, reset released at cycle %0d",
             samples, cycles, RESET_CYCLES);
    if (unknown_reports.size() != 0) begin
      foreach (unknown_reports[index]) begin
        $display("fourstate: %s", unknown_reports[index]);
      end
      $fatal(1, "FOURSTATE FAIL %0d control outputs unknown after reset", unknown_reports.size());
    end
    $display("FOURSTATE PASS");
    $finish;
  end

endmodule
