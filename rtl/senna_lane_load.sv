// The load port of a lane registers each beat, writes it into its slot's level
// RAM and tells the slot's walker. A write takes the RAM's only port, so a
// walker read asked for in the same cycle is not granted and waits.
module senna_lane_load #(
  parameter int SLOTS = 4
) (
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    load_valid,
  input  logic [2:0]              load_slot,
  input  logic                    load_first,
  input  logic                    load_last,
  input  logic [5:0]              load_addr,
  input  logic [14:0]             load_info,
  input  logic [255:0]            load_data,

  output logic                    load_active,
  output logic [SLOTS-1:0]        start,
  output logic [SLOTS-1:0][3:0]   walker_start,
  output logic [14:0]             start_info,
  output logic [SLOTS-1:0]        beat_valid,
  output logic [5:0]              beat_address,
  output logic                    beat_last,

  input  logic [SLOTS-1:0]        ram_request,
  input  logic [SLOTS-1:0][5:0]   ram_address,
  output logic [SLOTS-1:0]        ram_grant,
  output logic [SLOTS-1:0][255:0] ram_read_data
);

  logic [255:0] data_q;

  // The slot is decoded ahead of the port registers, so start and beat_valid
  // leave flops for their wide fan-out into the walkers and dirty bits.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (reset) begin
        beat_valid[slot] <= 1'b0;
        start[slot] <= 1'b0;
      end else begin
        beat_valid[slot] <= load_valid && load_slot == 3'(slot);
        start[slot] <= load_valid && load_first && load_slot == 3'(slot);
      end
    end
    beat_last <= load_last;
    beat_address <= load_addr;
    start_info <= load_info;
    data_q <= load_data;
  end

  // Each walker takes start from four copies of its own, one for each group of its registers,
  // since one start flop fed every register of a walker through a chain of seven buffers and
  // missed setup by 113 ps on the routed lane. keep stops synthesis from merging the copies.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : starts
    for (genvar copy = 0; copy < 4; copy++) begin : copies
      (* keep *) always_ff @(posedge clk) begin
        if (reset) begin
          walker_start[slot][copy] <= 1'b0;
        end else begin
          walker_start[slot][copy] <= load_valid && load_first && load_slot == 3'(slot);
        end
      end
    end
  end

  assign load_active = |beat_valid;

  // level RAMs
  for (genvar slot = 0; slot < SLOTS; slot++) begin : slots
    assign ram_grant[slot] = ram_request[slot] && !beat_valid[slot];

    senna_level_ram ram (
      .clk        (clk),
      .enable     (beat_valid[slot] || ram_request[slot]),
      .write      (beat_valid[slot]),
      .address    (beat_valid[slot] ? beat_address : ram_address[slot]),
      .write_data (data_q),
      .read_data  (ram_read_data[slot])
    );
  end

endmodule
