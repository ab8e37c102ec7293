// Senna-RE top with four lanes, the dispatcher, the snapshot stack, the result collector,
// the APB registers and the reconstruction pass-through. Every lane input comes from a
// flop in the units below and every lane output is sampled into a flop there.
module senna_re (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic [255:0] coef_data,
  input  logic [31:0]  coef_desc,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [31:0]  cmd_data,
  output logic         rate_valid,
  input  logic         rate_ready,
  output logic [63:0]  rate_data,
  input  logic         recon_in_valid,
  input  logic [511:0] recon_in_data,
  output logic         recon_out_valid,
  output logic [511:0] recon_out_data,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Core reset, registered once for the top and the lanes
  logic rst_n_q;
  logic reset;
  logic port_reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  // The valid and ready flops of the ports also take the raw reset, so that the ports go
  // quiet on the first edge that sees rst_n low rather than one edge later.
  assign port_reset = reset || !rst_n;

  // Lane ports
  logic [3:0]        load_valid;
  logic [3:0][2:0]   load_slot;
  logic [3:0]        load_first;
  logic [3:0]        load_last;
  logic [3:0][5:0]   load_addr;
  logic [3:0][14:0]  load_info;
  logic [3:0][255:0] load_data;
  logic [3:0]        res_valid;
  logic [3:0][46:0]  res_data;
  logic [3:0]        res_take;
  logic [3:0]        rdo_valid;
  logic [3:0][2:0]   rdo_slot;
  logic [3:0][6:0]   rdo_addr;
  logic [3:0]        rdo_rvalid;
  logic [3:0][63:0]  rdo_data;
  logic [3:0][1:0]   rdo_dirty;
  logic [3:0]        snap_valid;
  logic [3:0][6:0]   snap_addr;
  logic [3:0][63:0]  snap_data;
  logic [3:0][3:0]   slot_running;
  logic [3:0]        lane_enable;
  logic [3:0]        evt_bin;
  logic [3:0]        evt_done;
  logic [3:0][15:0]  evt_bypass;

  // Slot table
  logic [15:0][1:0]  slot_state;
  logic [15:0][12:0] slot_tag;
  logic [15:0]       slot_hold;
  logic [15:0]       slot_epoch;
  logic [15:0]       slot_stale;
  logic [15:0][1:0]  slot_start;
  logic              any_running;
  logic              first_waiting;
  logic              select_hold;

  // Commands
  logic [3:0] command_index;
  logic       release_fire;
  logic       commit_fire;
  logic [1:0] commit_source;
  logic [1:0] commit_destination;
  logic       init_fire;
  logic [5:0] init_qp;
  logic       copy_fire;
  logic [1:0] copy_source;
  logic [1:0] copy_destination;
  logic       select_fire;
  logic [1:0] select_depth;
  logic       refused_event;
  logic       queue_select;
  logic [1:0] queue_selects;
  logic       queue_stack;

  // Stack state
  logic       stack_free;
  logic       select_waiting;
  logic       select_loading;
  logic [1:0] select_target;
  logic       pass_busy;
  logic       epoch;
  logic       loaded_valid;
  logic [1:0] loaded_depth;
  logic [3:0] stale_mark;
  logic       loaded_written;
  logic       commit_done;
  logic [3:0] commit_done_index;

  // Results
  logic       accept;
  logic [3:0] accept_index;
  logic       candidate_event;
  logic       stall_event;

  // Crossings
  logic        ports_open;
  logic        cfg_toggle;
  logic [4:0]  cfg_value;
  logic        apb_active;
  logic        snapshot_request;
  logic        cfg_ack;
  logic        cfg_request;
  logic        snapshot_ack;
  logic        counters_stale;
  logic [31:0] held_candidates;
  logic [31:0] held_context_bins;
  logic [31:0] held_bypass_bits;
  logic [31:0] held_stall_cycles;
  logic [31:0] held_refused;
  logic [7:0]  core_status;
  logic        core_error;

  senna_dispatch u_dispatch (
    .clk               (clk),
    .reset             (reset),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .coef_valid        (coef_valid),
    .coef_ready        (coef_ready),
    .coef_data         (coef_data),
    .coef_desc         (coef_desc),
    .stall_event       (stall_event),
    .ports_open        (ports_open),
    .lane_enable       (lane_enable),
    .epoch             (epoch),
    .loaded_valid      (loaded_valid),
    .loaded_depth      (loaded_depth),
    .select_waiting    (select_waiting),
    .queue_selects     (queue_selects),
    .select_block      (select_loading),
    .stale_mark        (stale_mark),
    .loaded_written    (loaded_written),
    .accept            (accept),
    .accept_index      (accept_index),
    .release_fire      (release_fire),
    .commit_fire       (commit_fire),
    .command_index     (command_index),
    .commit_done       (commit_done),
    .commit_done_index (commit_done_index),
    .slot_state        (slot_state),
    .slot_tag          (slot_tag),
    .slot_hold         (slot_hold),
    .slot_epoch        (slot_epoch),
    .slot_stale        (slot_stale),
    .slot_start        (slot_start),
    .any_running       (any_running),
    .first_waiting     (first_waiting),
    .select_hold       (select_hold),
    .load_valid        (load_valid),
    .load_slot         (load_slot),
    .load_first        (load_first),
    .load_last         (load_last),
    .load_addr         (load_addr),
    .load_info         (load_info),
    .load_data         (load_data)
  );

  senna_command u_command (
    .clk                (clk),
    .reset              (reset),
    .rst_n              (rst_n),
    .ports_open         (ports_open),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_data           (cmd_data),
    .slot_state         (slot_state),
    .slot_tag           (slot_tag),
    .slot_stale         (slot_stale),
    .slot_start         (slot_start),
    .stack_free         (stack_free),
    .select_waiting     (select_waiting),
    .select_target      (select_target),
    .first_waiting      (first_waiting),
    .command_index      (command_index),
    .release_fire       (release_fire),
    .commit_fire        (commit_fire),
    .commit_source      (commit_source),
    .commit_destination (commit_destination),
    .init_fire          (init_fire),
    .init_qp            (init_qp),
    .copy_fire          (copy_fire),
    .copy_source        (copy_source),
    .copy_destination   (copy_destination),
    .select_fire        (select_fire),
    .select_depth       (select_depth),
    .refused_event      (refused_event),
    .queue_select       (queue_select),
    .queue_selects      (queue_selects),
    .queue_stack        (queue_stack)
  );

  senna_stack u_stack (
    .clk                (clk),
    .reset              (reset),
    .init_fire          (init_fire),
    .init_qp            (init_qp),
    .copy_fire          (copy_fire),
    .copy_source        (copy_source),
    .copy_destination   (copy_destination),
    .commit_fire        (commit_fire),
    .commit_index       (command_index),
    .commit_source      (commit_source),
    .commit_destination (commit_destination),
    .select_fire        (select_fire),
    .select_depth       (select_depth),
    .any_running        (any_running),
    .select_hold        (select_hold),
    .stack_free         (stack_free),
    .select_waiting     (select_waiting),
    .select_loading     (select_loading),
    .select_target      (select_target),
    .pass_busy          (pass_busy),
    .epoch              (epoch),
    .loaded_valid       (loaded_valid),
    .loaded_depth       (loaded_depth),
    .stale_mark         (stale_mark),
    .loaded_written     (loaded_written),
    .commit_done        (commit_done),
    .commit_done_index  (commit_done_index),
    .rdo_valid          (rdo_valid),
    .rdo_slot           (rdo_slot),
    .rdo_addr           (rdo_addr),
    .rdo_rvalid         (rdo_rvalid),
    .rdo_data           (rdo_data),
    .rdo_dirty          (rdo_dirty),
    .snap_valid         (snap_valid),
    .snap_addr          (snap_addr),
    .snap_data          (snap_data)
  );

  senna_collect u_collect (
    .clk             (clk),
    .reset           (reset),
    .port_reset      (port_reset),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_take        (res_take),
    .rate_valid      (rate_valid),
    .rate_ready      (rate_ready),
    .rate_data       (rate_data),
    .slot_tag        (slot_tag),
    .slot_hold       (slot_hold),
    .slot_epoch      (slot_epoch),
    .accept          (accept),
    .accept_index    (accept_index),
    .candidate_event (candidate_event)
  );

  senna_core_regs u_core_regs (
    .clk               (clk),
    .reset             (reset),
    .cfg_toggle        (cfg_toggle),
    .cfg_value         (cfg_value),
    .apb_active        (apb_active),
    .snapshot_request  (snapshot_request),
    .cfg_ack           (cfg_ack),
    .cfg_request       (cfg_request),
    .snapshot_ack      (snapshot_ack),
    .counters_stale    (counters_stale),
    .held_candidates   (held_candidates),
    .held_context_bins (held_context_bins),
    .held_bypass_bits  (held_bypass_bits),
    .held_stall_cycles (held_stall_cycles),
    .held_refused      (held_refused),
    .status            (core_status),
    .error             (core_error),
    .ports_open        (ports_open),
    .lane_enable       (lane_enable),
    .candidate_event   (candidate_event),
    .stall_event       (stall_event),
    .refused_event     (refused_event),
    .lane_evt_bin      (evt_bin),
    .lane_evt_done     (evt_done),
    .lane_evt_bypass   (evt_bypass),
    .lane_slot_running (slot_running),
    .stack_busy        (queue_stack || pass_busy || select_waiting),
    .select_pending    (queue_select || select_waiting),
    .epoch             (epoch)
  );

  senna_apb u_apb (
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_pprot         (apb_pprot),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .cfg_toggle        (cfg_toggle),
    .cfg_value         (cfg_value),
    .apb_active        (apb_active),
    .snapshot_request  (snapshot_request),
    .cfg_ack           (cfg_ack),
    .cfg_request       (cfg_request),
    .snapshot_ack      (snapshot_ack),
    .counters_stale    (counters_stale),
    .held_candidates   (held_candidates),
    .held_context_bins (held_context_bins),
    .held_bypass_bits  (held_bypass_bits),
    .held_stall_cycles (held_stall_cycles),
    .held_refused      (held_refused),
    .core_status       (core_status),
    .core_error        (core_error)
  );

  // The pass-through depends on nothing else in the core, so it takes the raw reset alone
  // and passes inputs from the first edge that sees rst_n high.
  senna_passthrough u_passthrough (
    .clk       (clk),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .in_valid  (recon_in_valid),
    .in_data   (recon_in_data),
    .out_valid (recon_out_valid),
    .out_data  (recon_out_data)
  );

  // Lanes, with scan chains 4n .. 4n+3 on lane n
  senna_lane u_lane0 (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .load_valid   (load_valid[0]),
    .load_slot    (load_slot[0]),
    .load_first   (load_first[0]),
    .load_last    (load_last[0]),
    .load_addr    (load_addr[0]),
    .load_info    (load_info[0]),
    .load_data    (load_data[0]),
    .res_valid    (res_valid[0]),
    .res_data     (res_data[0]),
    .res_take     (res_take[0]),
    .rdo_valid    (rdo_valid[0]),
    .rdo_slot     (rdo_slot[0]),
    .rdo_addr     (rdo_addr[0]),
    .rdo_rvalid   (rdo_rvalid[0]),
    .rdo_data     (rdo_data[0]),
    .rdo_dirty    (rdo_dirty[0]),
    .snap_valid   (snap_valid[0]),
    .snap_addr    (snap_addr[0]),
    .snap_data    (snap_data[0]),
    .slot_running (slot_running[0]),
    .cfg_enable   (lane_enable[0]),
    .evt_bin      (evt_bin[0]),
    .evt_done     (evt_done[0]),
    .evt_bypass   (evt_bypass[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  senna_lane u_lane1 (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .load_valid   (load_valid[1]),
    .load_slot    (load_slot[1]),
    .load_first   (load_first[1]),
    .load_last    (load_last[1]),
    .load_addr    (load_addr[1]),
    .load_info    (load_info[1]),
    .load_data    (load_data[1]),
    .res_valid    (res_valid[1]),
    .res_data     (res_data[1]),
    .res_take     (res_take[1]),
    .rdo_valid    (rdo_valid[1]),
    .rdo_slot     (rdo_slot[1]),
    .rdo_addr     (rdo_addr[1]),
    .rdo_rvalid   (rdo_rvalid[1]),
    .rdo_data     (rdo_data[1]),
    .rdo_dirty    (rdo_dirty[1]),
    .snap_valid   (snap_valid[1]),
    .snap_addr    (snap_addr[1]),
    .snap_data    (snap_data[1]),
    .slot_running (slot_running[1]),
    .cfg_enable   (lane_enable[1]),
    .evt_bin      (evt_bin[1]),
    .evt_done     (evt_done[1]),
    .evt_bypass   (evt_bypass[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  senna_lane u_lane2 (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .load_valid   (load_valid[2]),
    .load_slot    (load_slot[2]),
    .load_first   (load_first[2]),
    .load_last    (load_last[2]),
    .load_addr    (load_addr[2]),
    .load_info    (load_info[2]),
    .load_data    (load_data[2]),
    .res_valid    (res_valid[2]),
    .res_data     (res_data[2]),
    .res_take     (res_take[2]),
    .rdo_valid    (rdo_valid[2]),
    .rdo_slot     (rdo_slot[2]),
    .rdo_addr     (rdo_addr[2]),
    .rdo_rvalid   (rdo_rvalid[2]),
    .rdo_data     (rdo_data[2]),
    .rdo_dirty    (rdo_dirty[2]),
    .snap_valid   (snap_valid[2]),
    .snap_addr    (snap_addr[2]),
    .snap_data    (snap_data[2]),
    .slot_running (slot_running[2]),
    .cfg_enable   (lane_enable[2]),
    .evt_bin      (evt_bin[2]),
    .evt_done     (evt_done[2]),
    .evt_bypass   (evt_bypass[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  senna_lane u_lane3 (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .load_valid   (load_valid[3]),
    .load_slot    (load_slot[3]),
    .load_first   (load_first[3]),
    .load_last    (load_last[3]),
    .load_addr    (load_addr[3]),
    .load_info    (load_info[3]),
    .load_data    (load_data[3]),
    .res_valid    (res_valid[3]),
    .res_data     (res_data[3]),
    .res_take     (res_take[3]),
    .rdo_valid    (rdo_valid[3]),
    .rdo_slot     (rdo_slot[3]),
    .rdo_addr     (rdo_addr[3]),
    .rdo_rvalid   (rdo_rvalid[3]),
    .rdo_data     (rdo_data[3]),
    .rdo_dirty    (rdo_dirty[3]),
    .snap_valid   (snap_valid[3]),
    .snap_addr    (snap_addr[3]),
    .snap_data    (snap_data[3]),
    .slot_running (slot_running[3]),
    .cfg_enable   (lane_enable[3]),
    .evt_bin      (evt_bin[3]),
    .evt_done     (evt_done[3]),
    .evt_bypass   (evt_bypass[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );
  // The top's own chains are stitched later in the flow.
  assign scan_out[19:16] = 4'd0;

endmodule
