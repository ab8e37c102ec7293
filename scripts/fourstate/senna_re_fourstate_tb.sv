// Four-state check of senna_re's control outputs after reset
`timescale 1ps / 1ps
module senna_re_fourstate_tb;

  // Both resets are low from the start. The ports go quiet on the first edge that sees their
  // reset, and the lanes two edges later, since the top and each lane register rst_n once.
  localparam int RESET_CYCLES = 24;
  localparam int APB_RESET_CYCLES = 4;
  localparam int PORT_SETTLE_CYCLES = 1;
  localparam int LANE_SETTLE_CYCLES = 3;
  localparam int APB_SETTLE_CYCLES = 1;
  localparam int RUN_CYCLES = 400;

  logic clk;
  logic rst_n;
  logic coef_valid;
  logic coef_ready;
  logic [255:0] coef_data;
  logic [31:0] coef_desc;
  logic cmd_valid;
  logic cmd_ready;
  logic [31:0] cmd_data;
  logic rate_valid;
  logic rate_ready;
  logic [63:0] rate_data;
  logic recon_in_valid;
  logic [511:0] recon_in_data;
  logic recon_out_valid;
  logic [511:0] recon_out_data;
  logic apb_pclk;
  logic apb_presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  senna_re dut (.*);

  // Idle inputs
  // Valids, readies and scan_en are driven low as a quiet system drives them. Data and the
  // qualifiers that only count with a valid stay X, so that nothing may depend on them.
  initial begin
    coef_valid = 1'b0;
    cmd_valid = 1'b0;
    rate_ready = 1'b0;
    recon_in_valid = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    scan_en = 1'b0;
  end

  // Clocks
  // The APB clock starts off the core clock's grid, as the two are asynchronous.
  initial begin
    clk = 1'b0;
    forever begin
      #471 clk = 1'b1;
      #472 clk = 1'b0;
    end
  end

  initial begin
    apb_pclk = 1'b0;
    #1300;
    forever begin
      #2500 apb_pclk = 1'b1;
      #2500 apb_pclk = 1'b0;
    end
  end

  // Resets
  int cycles = 0;
  int apb_cycles = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
  end

  always @(posedge apb_pclk) begin
    apb_cycles <= apb_cycles + 1;
  end

  initial begin
    rst_n = 1'b0;
    wait (cycles == RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    apb_presetn = 1'b0;
    wait (apb_cycles == APB_RESET_CYCLES);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
  end

  // Lane outputs, seen on the lane instances
  logic [3:0] lane_res_valid;
  logic [3:0] lane_rdo_rvalid;
  logic [3:0] lane_slot_running [4];
  logic [3:0] lane_evt_bin;
  logic [3:0] lane_evt_done;

  assign lane_res_valid = {dut.u_lane3.res_valid, dut.u_lane2.res_valid, dut.u_lane1.res_valid, dut.u_lane0.res_valid};
  assign lane_rdo_rvalid = {dut.u_lane3.rdo_rvalid, dut.u_lane2.rdo_rvalid, dut.u_lane1.rdo_rvalid, dut.u_lane0.rdo_rvalid};
  assign lane_slot_running[0] = dut.u_lane0.slot_running;
  assign lane_slot_running[1] = dut.u_lane1.slot_running;
  assign lane_slot_running[2] = dut.u_lane2.slot_running;
  assign lane_slot_running[3] = dut.u_lane3.slot_running;
  assign lane_evt_bin = {dut.u_lane3.evt_bin, dut.u_lane2.evt_bin, dut.u_lane1.evt_bin, dut.u_lane0.evt_bin};
  assign lane_evt_done = {dut.u_lane3.evt_done, dut.u_lane2.evt_done, dut.u_lane1.evt_done, dut.u_lane0.evt_done};

  // Checks
  // Each output is sampled in the middle of its clock's low phase. Only the first unknown
  // sample of each output is kept.
  string unknown_names[$];
  string unknown_reports[$];
  int samples = 0;

  task automatic check(input string name, input logic unknown, input string domain, input int cycle);
    bit seen;
    samples++;
    seen = 1'b0;
    foreach (unknown_names[index]) begin
      seen |= unknown_names[index] == name;
    end
    if (unknown && !seen) begin
      unknown_names.push_back(name);
      unknown_reports.push_back($sformatf("%s unknown at %0t ps, %s cycle %0d", name, $time, domain, cycle));
    end
  endtask

  always @(negedge clk) begin
    if (cycles >= PORT_SETTLE_CYCLES) begin
      check("coef_ready", $isunknown(coef_ready), "clk", cycles);
      check("cmd_ready", $isunknown(cmd_ready), "clk", cycles);
      check("rate_valid", $isunknown(rate_valid), "clk", cycles);
      check("recon_out_valid", $isunknown(recon_out_valid), "clk", cycles);
    end
    if (cycles >= LANE_SETTLE_CYCLES) begin
      for (int lane = 0; lane < 4; lane++) begin
        check($sformatf("u_lane%0d.res_valid", lane), $isunknown(lane_res_valid[lane]), "clk", cycles);
        check($sformatf("u_lane%0d.rdo_rvalid", lane), $isunknown(lane_rdo_rvalid[lane]), "clk", cycles);
        check($sformatf("u_lane%0d.slot_running", lane), $isunknown(lane_slot_running[lane]), "clk", cycles);
        check($sformatf("u_lane%0d.evt_bin", lane), $isunknown(lane_evt_bin[lane]), "clk", cycles);
        check($sformatf("u_lane%0d.evt_done", lane), $isunknown(lane_evt_done[lane]), "clk", cycles);
      end
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_cycles >= APB_SETTLE_CYCLES) begin
      check("apb_pready", $isunknown(apb_pready), "apb_pclk", apb_cycles);
      check("apb_pslverr", $isunknown(apb_pslverr), "apb_pclk", apb_cycles);
    end
  end

  // Verdict
  initial begin
    wait (cycles == RUN_CYCLES);
    @(negedge clk);
    $display("fourstate: %0d samples over %0d clk and %0d apb_pclk cycles, resets released at clk cycle %0d and apb_pclk cycle %0d",
             samples, cycles, apb_cycles, RESET_CYCLES, APB_RESET_CYCLES);
    $display("fourstate: at the end coef_ready=%b cmd_ready=%b rate_valid=%b recon_out_valid=%b apb_pready=%b",
             coef_ready, cmd_ready, rate_valid, recon_out_valid, apb_pready);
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
