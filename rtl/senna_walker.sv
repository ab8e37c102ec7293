// The scan walker of one slot. It walks the candidate's subblocks from the last
// one down to (0,0) in reverse diagonal scan, reads each coded subblock and the
// edges of its right, lower and lower-right neighbours from the level RAM, and
// decides pass 1 or bypass as each position enters the pipeline. Three more
// stages form the bins, and the emitter sends them in order and adds up the
// bypass bits.
module senna_walker
  import senna_tables_pkg::*;
(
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

  // start comes as four equal copies, one for each group of registers below, so that no
  // single flop drives the whole walker (see senna_lane_load).
  logic start_header;
  logic start_pipe;
  logic start_schedule;
  logic start_emit;

  assign start_header = start[0];
  assign start_pipe = start[1];
  assign start_schedule = start[2];
  assign start_emit = start[3];

  localparam logic [7:0] LASTX = 8'd0;
  localparam logic [7:0] LASTY = 8'd24;
  localparam logic [7:0] CSBF = 8'd48;
  localparam logic [7:0] SIG = 8'd52;
  localparam logic [7:0] GT1 = 8'd72;
  localparam logic [7:0] PAR = 8'd102;
  localparam logic [7:0] GT3 = 8'd132;

  localparam logic [1:0] READ_RIGHT = 2'd0;
  localparam logic [1:0] READ_BELOW = 2'd1;
  localparam logic [1:0] READ_CORNER = 2'd2;
  localparam logic [1:0] READ_OWN = 2'd3;

  typedef enum logic [1:0] {
    SCHEDULE_IDLE,
    SCHEDULE_WAIT,
    SCHEDULE_LOAD,
    SCHEDULE_POSITIONS
  } schedule_state_t;

  typedef enum logic [1:0] {
    EMIT_IDLE,
    EMIT_LAST_X,
    EMIT_LAST_Y,
    EMIT_BODY
  } emit_state_t;

  function automatic logic [3:0] scan_index(input logic [1:0] x, input logic [1:0] y);
    scan_index = '0;
    for (int index = 0; index < 16; index++) begin
      if (scan_x(4'(index)) == x && scan_y(4'(index)) == y) begin
        scan_index = 4'(index);
      end
    end
  endfunction

  // Forward scan order of subblocks as one number, diagonal first and then the
  // higher row first. It needs no grid size, since the scan only skips.
  function automatic logic [6:0] scan_key(input logic [2:0] x, input logic [2:0] y);
    scan_key = {4'(x) + 4'(y), ~y};
  endfunction

  function automatic logic [15:0] magnitude(input logic [15:0] level);
    magnitude = level[15] ? 16'(-level) : level;
  endfunction

  // Levels of 48 and above keep only their parity, which is all the template needs.
  function automatic logic [5:0] template_level(input logic [15:0] level, input logic at_least_one);
    logic [15:0] value;
    value = magnitude(level);
    if (value >= 16'd48) begin
      template_level = {5'b11000, value[0]};
    end else if (at_least_one && value == 16'd0) begin
      template_level = 6'd1;
    end else begin
      template_level = value[5:0];
    end
  endfunction

  function automatic logic single_bit(input logic [3:0] mask);
    single_bit = mask != 4'd0 && (mask & (mask - 4'd1)) == 4'd0;
  endfunction

  function automatic logic [4:0] size_mask(input logic [1:0] code);
    size_mask = 5'((6'd4 << code) - 6'd1);
  endfunction

  function automatic logic [4:0] suffix_bits(input logic [4:0] position);
    logic [3:0] group;
    group = last_group(position);
    suffix_bits = (group > 4'd3) ? 5'(group[3:1] - 3'd1) : 5'd0;
  endfunction

  // candidate
  logic [1:0] width_code;
  logic [1:0] height_code;
  logic       chroma;
  logic [4:0] last_x;
  logic [4:0] last_y;

  logic [4:0] start_last_x;
  logic [4:0] start_last_y;

  assign start_last_x = start_info[9:5] & size_mask(start_info[1:0]);
  assign start_last_y = start_info[14:10] & size_mask(start_info[3:2]);

  always_ff @(posedge clk) begin
    if (start_header) begin
      width_code <= start_info[1:0];
      height_code <= start_info[3:2];
      chroma <= start_info[4];
      last_x <= start_last_x;
      last_y <= start_last_y;
    end
  end

  logic [2:0] grid_right;
  logic [2:0] grid_bottom;
  logic [2:0] last_sub_x;
  logic [2:0] last_sub_y;
  logic [3:0] last_position;
  logic [6:0] last_key;

  assign grid_right = 3'((4'd1 << width_code) - 4'd1);
  assign grid_bottom = 3'((4'd1 << height_code) - 4'd1);
  assign last_sub_x = last_x[4:2];
  assign last_sub_y = last_y[4:2];
  assign last_position = scan_index(last_x[1:0], last_y[1:0]);
  assign last_key = scan_key(last_sub_x, last_sub_y);

  // beats
  logic [63:0] sent;
  logic [6:0]  seen_key;
  logic        beats_closed;

  logic [6:0] beat_key;
  logic       beat_in_range;

  assign beat_key = scan_key(beat_address[2:0], beat_address[5:3]);
  assign beat_in_range = start_header || beat_key <= last_key;

  always_ff @(posedge clk) begin
    if (start_header) begin
      sent <= '0;
    end
    if (beat_valid && beat_in_range) begin
      sent[beat_address] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      seen_key <= '1;
      beats_closed <= 1'b0;
    end else if (start_header) begin
      seen_key <= beat_valid ? beat_key : '1;
      beats_closed <= beat_valid && beat_last;
    end else if (beat_valid) begin
      if (beat_key < seen_key) begin
        seen_key <= beat_key;
      end
      if (beat_last) begin
        beats_closed <= 1'b1;
      end
    end
  end

  // subblock schedule
  schedule_state_t schedule_state;
  logic [2:0]  sub_x;
  logic [2:0]  sub_y;
  logic        sub_last;
  logic        sub_origin;
  logic        sub_flag_coded;
  logic [3:0]  position;
  logic [15:0] position_select;
  logic        position_first;
  logic        csbf_pending;
  logic        csbf_value;
  logic        csbf_neighbour;
  logic [10:0] budget;
  logic        bypass_started;
  logic [6:0]  bypass_key;

  logic [5:0] sub_address;
  logic [5:0] right_address;
  logic [5:0] below_address;
  logic [5:0] corner_address;

  assign sub_address = {sub_y, sub_x};
  assign right_address = {sub_y, 3'(sub_x + 3'd1)};
  assign below_address = {3'(sub_y + 3'd1), sub_x};
  assign corner_address = {3'(sub_y + 3'd1), 3'(sub_x + 3'd1)};

  logic is_last;
  logic is_origin;
  logic known;
  logic right_inside;
  logic below_inside;
  logic right_last;
  logic below_last;
  logic corner_last;
  logic right_flag;
  logic below_flag;
  logic schedule_decide;

  assign is_last = sub_address == {last_sub_y, last_sub_x};
  assign is_origin = sub_address == 6'd0;
  assign known = beats_closed || seen_key <= scan_key(sub_x, sub_y);
  assign right_inside = sub_x != grid_right;
  assign below_inside = sub_y != grid_bottom;
  assign right_last = right_address == {last_sub_y, last_sub_x};
  assign below_last = below_address == {last_sub_y, last_sub_x};
  assign corner_last = corner_address == {last_sub_y, last_sub_x};
  assign right_flag = right_inside && (right_last || sent[right_address]);
  assign below_flag = below_inside && (below_last || sent[below_address]);
  assign schedule_decide = schedule_state == SCHEDULE_WAIT && known && !csbf_pending;

  // next subblock in reverse scan
  logic [2:0] next_x;
  logic [2:0] next_y;
  logic [3:0] next_diagonal;

  always_comb begin
    next_diagonal = 4'(sub_x) + 4'(sub_y) - 4'd1;
    if (sub_x != 3'd0 && sub_y != grid_bottom) begin
      next_x = sub_x - 3'd1;
      next_y = sub_y + 3'd1;
    end else if (next_diagonal > 4'(grid_right)) begin
      next_x = grid_right;
      next_y = 3'(next_diagonal - 4'(grid_right));
    end else begin
      next_x = 3'(next_diagonal);
      next_y = 3'd0;
    end
  end

  // word reads
  logic [3:0] reads_left;
  logic       request_valid;
  logic [1:0] request_kind;
  logic [5:0] request_address;
  logic       request_last;
  logic       request_inferable;
  logic       fetch_valid;
  logic [1:0] fetch_kind;
  logic       fetch_last;
  logic       fetch_inferable;

  logic [1:0] pick_kind;
  logic [5:0] pick_address;
  logic       pick_last;
  logic [6:0] pick_key;
  logic       request_load;

  always_comb begin
    pick_kind = READ_OWN;
    pick_address = sub_address;
    pick_last = sub_last;
    pick_key = scan_key(sub_x, sub_y);
    if (reads_left[READ_RIGHT]) begin
      pick_kind = READ_RIGHT;
      pick_address = right_address;
      pick_last = right_last;
      pick_key = scan_key(right_address[2:0], right_address[5:3]);
    end else if (reads_left[READ_BELOW]) begin
      pick_kind = READ_BELOW;
      pick_address = below_address;
      pick_last = below_last;
      pick_key = scan_key(below_address[2:0], below_address[5:3]);
    end else if (reads_left[READ_CORNER]) begin
      pick_kind = READ_CORNER;
      pick_address = corner_address;
      pick_last = corner_last;
      pick_key = scan_key(corner_address[2:0], corner_address[5:3]);
    end
  end

  assign request_load = !request_valid || ram_grant;
  assign ram_request = request_valid;
  assign ram_address = request_address;

  always_ff @(posedge clk) begin
    if (reset || start_pipe) begin
      request_valid <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= request_valid && ram_grant;
      if (request_load) begin
        request_valid <= reads_left != 4'd0;
      end
    end
  end

  // A neighbour that is sent but all zero had its position 0 inferred, and so
  // coded as 1, if it was not the last subblock and that position was still in
  // pass 1. Bypass starts once per candidate, so its subblock key tells.
  always_ff @(posedge clk) begin
    if (request_valid && ram_grant) begin
      fetch_kind <= request_kind;
      fetch_last <= request_last;
      fetch_inferable <= request_inferable;
    end
    if (request_load) begin
      request_kind <= pick_kind;
      request_address <= pick_address;
      request_last <= pick_last;
      request_inferable <= !pick_last && (!bypass_started || bypass_key < pick_key);
    end
  end

  // Levels after the last position are cut on the way in, so that both the
  // last subblock and the edges taken from it read them as zero.
  logic [15:0] last_keep;
  logic [15:0] fetch_keep;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      last_keep[index] <= scan_index(2'(index % 4), 2'(index / 4)) <= last_position;
    end
  end

  assign fetch_keep = last_keep | {16{!fetch_last}};

  // current subblock and edges
  logic [255:0] levels;
  logic [127:0] staging;
  logic         staging_valid;
  logic [1:0]   staging_kind;
  logic         staging_last;
  logic         staging_inferable;
  logic [15:0]  staging_nonzero;
  logic         staging_inferred;
  logic [5:0]   edge_right [4][2];
  logic [5:0]   edge_below [2][4];
  logic [5:0]   edge_corner;

  always_ff @(posedge clk) begin
    if (reset || start_pipe) begin
      staging_valid <= 1'b0;
    end else begin
      staging_valid <= fetch_valid && fetch_kind != READ_OWN;
    end
  end

  // The clears come a cycle after the decision, which keeps the decision off
  // their wide enables. An unsent subblock is still cleared before its first
  // position is selected, and the edges before the first staged word arrives.
  logic clear_levels;
  logic clear_edges;

  always_ff @(posedge clk) begin
    clear_levels <= schedule_decide && !sent[sub_address];
    clear_edges <= schedule_decide;
  end

  always_ff @(posedge clk) begin
    if (clear_levels) begin
      levels <= '0;
    end
    if (fetch_valid && fetch_kind == READ_OWN) begin
      for (int index = 0; index < 16; index++) begin
        levels[16 * index +: 16] <= ram_read_data[16 * index +: 16] & {16{fetch_keep[index]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      staging_kind <= fetch_kind;
      staging_last <= fetch_last;
      staging_inferable <= fetch_inferable;
      for (int index = 0; index < 16; index++) begin
        staging_nonzero[index] <= ram_read_data[16 * index +: 16] != 16'd0;
      end
      for (int row = 0; row < 4; row++) begin
        for (int column = 0; column < 2; column++) begin
          staging[16 * (2 * row + column) +: 16] <= ram_read_data[16 * (4 * row + column) +: 16]
                                                    & {16{fetch_keep[4 * row + column]}};
        end
      end
      if (fetch_kind == READ_BELOW) begin
        for (int index = 0; index < 8; index++) begin
          staging[16 * index +: 16] <= ram_read_data[16 * index +: 16] & {16{fetch_keep[index]}};
        end
      end
    end
  end

  // inferred levels of a neighbour
  logic [7:0] floor_right;
  logic [7:0] floor_below;

  assign staging_inferred = staging_inferable && staging_nonzero == 16'd0;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      floor_right[index] = staging_last && scan_index(2'(index % 2), 2'(index / 2)) == last_position;
      floor_below[index] = staging_last && scan_index(2'(index % 4), 2'(index / 4)) == last_position;
    end
    floor_right[0] = floor_right[0] || staging_inferred;
    floor_below[0] = floor_below[0] || staging_inferred;
  end

  always_ff @(posedge clk) begin
    if (clear_edges) begin
      for (int row = 0; row < 4; row++) begin
        edge_right[row][0] <= '0;
        edge_right[row][1] <= '0;
      end
      for (int column = 0; column < 4; column++) begin
        edge_below[0][column] <= '0;
        edge_below[1][column] <= '0;
      end
      edge_corner <= '0;
    end
    if (staging_valid) begin
      case (staging_kind)
        READ_RIGHT: begin
          for (int row = 0; row < 4; row++) begin
            edge_right[row][0] <= template_level(staging[16 * (2 * row) +: 16], floor_right[2 * row]);
            edge_right[row][1] <= template_level(staging[16 * (2 * row + 1) +: 16], floor_right[2 * row + 1]);
          end
        end
        READ_BELOW: begin
          for (int column = 0; column < 4; column++) begin
            edge_below[0][column] <= template_level(staging[16 * column +: 16], floor_below[column]);
            edge_below[1][column] <= template_level(staging[16 * (4 + column) +: 16], floor_below[4 + column]);
          end
        end
        default: begin
          edge_corner <= template_level(staging[15:0], floor_below[0]);
        end
      endcase
    end
  end

  logic words_loaded;

  assign words_loaded = reads_left == 4'd0 && !request_valid && !fetch_valid && !staging_valid;

  // template select
  logic [5:0] extended [6][6];

  always_comb begin
    for (int row = 0; row < 6; row++) begin
      for (int column = 0; column < 6; column++) begin
        if (row < 4 && column < 4) begin
          extended[row][column] = template_level(levels[16 * (4 * row + column) +: 16],
              sub_last && scan_index(2'(column), 2'(row)) == last_position);
        end else if (row < 4) begin
          extended[row][column] = edge_right[row][column - 4];
        end else if (column < 4) begin
          extended[row][column] = edge_below[row - 4][column];
        end else if (row == 4 && column == 4) begin
          extended[row][column] = edge_corner;
        end else begin
          extended[row][column] = '0;
        end
      end
    end
  end

  logic [29:0] neighbour_choice [16];
  logic [15:0] level_choice [16];
  logic [15:0] nonzero_choice;
  logic [15:0] above_one_choice;
  logic [29:0] neighbours;
  logic [15:0] position_level;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      int row;
      int column;
      row = int'(scan_y(4'(index)));
      column = int'(scan_x(4'(index)));
      neighbour_choice[index] = {extended[row + 1][column + 1],
                                 extended[row + 2][column],
                                 extended[row + 1][column],
                                 extended[row][column + 2],
                                 extended[row][column + 1]};
      level_choice[index] = levels[16 * (4 * row + column) +: 16];
      nonzero_choice[index] = level_choice[index] != 16'd0;
      above_one_choice[index] = nonzero_choice[index] && level_choice[index] != 16'd1
                                && level_choice[index] != 16'hffff;
    end
  end

  // The selects use a one-hot copy of the position, which spreads its load.
  always_comb begin
    neighbours = '0;
    position_level = '0;
    for (int index = 0; index < 16; index++) begin
      neighbours = neighbours | (neighbour_choice[index] & {30{position_select[index]}});
      position_level = position_level | (level_choice[index] & {16{position_select[index]}});
    end
  end

  // Positions 1 to 15 of a subblock are all zero, for the inferred sig at
  // position 0. It lags the levels by a cycle, and position 0 comes 15
  // selections after a load.
  logic rest_zero;

  always_ff @(posedge clk) begin
    rest_zero <= levels[255:16] == '0;
  end

  // Budget. The bins of a position are taken off a cycle after it enters, so
  // the selected level does not reach the budget in one cycle.
  logic        position_nonzero;
  logic        position_above_one;
  logic        position_inferred;
  logic        position_pass;
  logic [2:0]  position_bins;
  logic [2:0]  budget_pending;
  logic [10:0] budget_now;

  always_comb begin
    position_nonzero = (nonzero_choice & position_select) != 16'd0;
    position_above_one = (above_one_choice & position_select) != 16'd0;
    position_inferred = (sub_last && position_first) || (sub_flag_coded && position_select[0] && rest_zero);
    budget_now = budget - 11'(budget_pending);
    position_pass = budget_now >= 11'd4;
    position_bins = 3'd1 + 3'(!position_inferred && position_nonzero) + {1'b0, position_above_one, 1'b0};
  end

  // Pipeline entry. We inject only when stage 1 is sure to have room, that is
  // when it is empty or the next stage is, which keeps the pipeline's ready
  // chain out of the schedule. A run of zero-bin positions then enters two in
  // three cycles.
  logic p1_valid;
  logic p1_room;
  logic context_ready;
  logic context_empty;
  logic inject_csbf;
  logic inject_position;

  assign p1_room = !p1_valid || context_empty;
  assign inject_csbf = csbf_pending && p1_room;
  assign inject_position = schedule_state == SCHEDULE_POSITIONS && !csbf_pending && p1_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      schedule_state <= SCHEDULE_IDLE;
      csbf_pending <= 1'b0;
      reads_left <= '0;
    end else if (start_schedule) begin
      schedule_state <= SCHEDULE_WAIT;
      csbf_pending <= 1'b0;
      reads_left <= '0;
      sub_x <= start_last_x[4:2];
      sub_y <= start_last_y[4:2];
      budget <= 11'(14'd7 << (4'(start_info[1:0]) + 4'(start_info[3:2]) + 4'd2));
      budget_pending <= '0;
      bypass_started <= 1'b0;
    end else begin
      if (inject_csbf) begin
        csbf_pending <= 1'b0;
      end
      budget <= budget_now;
      budget_pending <= (inject_position && position_pass) ? position_bins : 3'd0;
      if (request_load && reads_left != 4'd0) begin
        reads_left[pick_kind] <= 1'b0;
      end

      case (schedule_state)
        SCHEDULE_WAIT: begin
          if (schedule_decide) begin
            sub_last <= is_last;
            sub_origin <= is_origin;
            sub_flag_coded <= !is_last && !is_origin;
            csbf_pending <= !is_last && !is_origin;
            csbf_value <= sent[sub_address];
            csbf_neighbour <= right_flag || below_flag;
            if (is_last || is_origin || sent[sub_address]) begin
              schedule_state <= SCHEDULE_LOAD;
              reads_left[READ_RIGHT] <= right_inside && sent[right_address];
              reads_left[READ_BELOW] <= below_inside && sent[below_address];
              reads_left[READ_CORNER] <= right_inside && below_inside && sent[corner_address];
              reads_left[READ_OWN] <= sent[sub_address];
            end else begin
              sub_x <= next_x;
              sub_y <= next_y;
            end
          end
        end
        SCHEDULE_LOAD: begin
          if (words_loaded) begin
            schedule_state <= SCHEDULE_POSITIONS;
            position <= sub_last ? last_position : 4'd15;
            position_select <= 16'd1 << (sub_last ? last_position : 4'd15);
            position_first <= 1'b1;
          end
        end
        SCHEDULE_POSITIONS: begin
          if (inject_position) begin
            position <= position - 4'd1;
            position_select <= position_select >> 1;
            position_first <= 1'b0;
            if (!position_pass && !bypass_started) begin
              bypass_started <= 1'b1;
              bypass_key <= scan_key(sub_x, sub_y);
            end
            if (position == 4'd0) begin
              if (sub_origin) begin
                schedule_state <= SCHEDULE_IDLE;
              end else begin
                schedule_state <= SCHEDULE_WAIT;
                sub_x <= next_x;
                sub_y <= next_y;
              end
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // pipeline stage 1
  logic        p1_csbf;
  logic        p1_final;
  logic        p1_pass;
  logic        p1_inferred;
  logic [15:0] p1_level;
  logic [29:0] p1_neighbours;
  logic [5:0]  p1_diagonal;

  always_ff @(posedge clk) begin
    if (reset || start_pipe) begin
      p1_valid <= 1'b0;
    end else if (p1_room) begin
      p1_valid <= inject_csbf || inject_position;
    end else if (context_ready) begin
      p1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_room && csbf_pending) begin
      p1_csbf <= 1'b1;
      p1_final <= 1'b0;
      p1_pass <= 1'b1;
      p1_inferred <= 1'b0;
      p1_level <= {14'd0, csbf_neighbour, csbf_value};
    end else if (p1_room) begin
      p1_csbf <= 1'b0;
      p1_final <= sub_origin && position == 4'd0;
      p1_pass <= position_pass;
      p1_inferred <= position_inferred && position_pass;
      p1_level <= position_level;
      p1_neighbours <= neighbours;
      p1_diagonal <= {4'(sub_x) + 4'(sub_y), 2'b00} + 6'(scan_x(position)) + 6'(scan_y(position));
    end
  end

  // pipeline stages 2 to 4
  logic       item_valid;
  logic       item_take;
  logic       item_csbf;
  logic       item_final;
  logic [3:0] item_bins;
  logic [3:0] item_values;
  logic [4:0] item_sig_offset;
  logic [4:0] item_level_offset;
  logic [5:0] item_bypass_bits;

  senna_walker_context context_stages (
    .clk              (clk),
    .reset            (reset || start_pipe),
    .chroma           (chroma),
    .in_valid         (p1_valid),
    .in_ready         (context_ready),
    .in_empty         (context_empty),
    .in_csbf          (p1_csbf),
    .in_final         (p1_final),
    .in_pass          (p1_pass),
    .in_inferred      (p1_inferred),
    .in_level         (p1_level),
    .in_neighbours    (p1_neighbours),
    .in_diagonal      (p1_diagonal),
    .out_valid        (item_valid),
    .out_take         (item_take),
    .out_csbf         (item_csbf),
    .out_final        (item_final),
    .out_bins         (item_bins),
    .out_values       (item_values),
    .out_sig_offset   (item_sig_offset),
    .out_level_offset (item_level_offset),
    .out_bypass_bits  (item_bypass_bits)
  );

  // emitter
  emit_state_t emit_state;
  logic [3:0]  prefix_index;
  logic        item_started;
  logic [3:0]  item_pending;
  logic        item_pending_single;
  logic        finished;
  logic        suffix_pending;

  // last position prefixes
  logic       prefix_y;
  logic [1:0] prefix_code;
  logic [3:0] prefix_group;
  logic [3:0] prefix_end;
  logic [4:0] prefix_offset;
  logic [1:0] prefix_shift;
  logic [7:0] prefix_context;
  logic       prefix_value;

  always_comb begin
    prefix_y = emit_state == EMIT_LAST_Y;
    prefix_code = prefix_y ? height_code : width_code;
    prefix_group = last_group(prefix_y ? last_y : last_x);
    prefix_end = (prefix_group == {1'b0, prefix_code, 1'b1} + 4'd2) ? prefix_group - 4'd1 : prefix_group;
    if (chroma) begin
      prefix_offset = 5'd20;
      prefix_shift = (prefix_code == 2'd0) ? 2'd0 : (prefix_code == 2'd1) ? 2'd1 : 2'd2;
    end else begin
      prefix_offset = 5'd3 * 5'(prefix_code) + ((prefix_code == 2'd3) ? 5'd1 : 5'd0);
      prefix_shift = (prefix_code == 2'd0) ? 2'd0 : 2'd1;
    end
    prefix_context = (prefix_y ? LASTY : LASTX) + 8'(prefix_offset) + 8'(prefix_index >> prefix_shift);
    prefix_value = prefix_index < prefix_group;
  end

  // position bins
  logic [3:0] item_mask;
  logic [3:0] item_first;
  logic [3:0] item_rest;
  logic       item_single;
  logic       emit_ready;
  logic       emit_item_bin;
  logic       item_start;
  logic [7:0] item_context;
  logic       item_value;

  always_comb begin
    item_mask = item_started ? item_pending : item_bins;
    item_first = item_mask & (~item_mask + 4'd1);
    item_rest = item_mask & ~item_first;
    item_single = item_started ? item_pending_single : single_bit(item_bins);
    emit_ready = !bin_valid;
    emit_item_bin = emit_state == EMIT_BODY && item_valid && item_mask != 4'd0 && emit_ready;
    item_start = emit_state == EMIT_BODY && item_valid && !item_started && (item_bins == 4'd0 || emit_ready);
    item_take = emit_state == EMIT_BODY && item_valid
                && ((!item_started && item_bins == 4'd0) || (emit_ready && item_single));

    item_context = SIG + 8'(item_sig_offset);
    item_value = item_values[0];
    if (item_csbf) begin
      item_context = CSBF + {6'd0, chroma, item_sig_offset[0]};
    end else if (item_first[1]) begin
      item_context = GT1 + 8'(item_level_offset);
      item_value = item_values[1];
    end else if (item_first[2]) begin
      item_context = PAR + 8'(item_level_offset);
      item_value = item_values[2];
    end else if (item_first[3]) begin
      item_context = GT3 + 8'(item_level_offset);
      item_value = item_values[3];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      emit_state <= EMIT_IDLE;
      bin_valid <= 1'b0;
      finished <= 1'b0;
      walk_done <= 1'b0;
      item_started <= 1'b0;
      suffix_pending <= 1'b0;
    end else if (start_emit) begin
      emit_state <= EMIT_LAST_X;
      bin_valid <= 1'b0;
      finished <= 1'b0;
      walk_done <= 1'b0;
      item_started <= 1'b0;
      prefix_index <= '0;
      bypass_bits <= '0;
      suffix_pending <= 1'b1;
    end else begin
      suffix_pending <= 1'b0;
      if (suffix_pending) begin
        bypass_bits <= 16'(suffix_bits(last_x)) + 16'(suffix_bits(last_y));
      end
      if (bin_valid && bin_taken) begin
        bin_valid <= 1'b0;
      end
      walk_done <= finished && !bin_valid;

      case (emit_state)
        EMIT_LAST_X, EMIT_LAST_Y: begin
          if (emit_ready) begin
            bin_valid <= 1'b1;
            bin_context <= prefix_context;
            bin_value <= prefix_value;
            prefix_index <= prefix_index + 4'd1;
            if (prefix_index == prefix_end) begin
              prefix_index <= '0;
              emit_state <= emit_state_t'(prefix_y ? EMIT_BODY : EMIT_LAST_Y);
            end
          end
        end
        EMIT_BODY: begin
          if (item_start) begin
            bypass_bits <= bypass_bits + 16'(item_bypass_bits);
          end
          if (emit_item_bin) begin
            bin_valid <= 1'b1;
            bin_context <= item_context;
            bin_value <= item_value;
            item_started <= 1'b1;
            item_pending <= item_rest;
            item_pending_single <= single_bit(item_rest);
          end
          if (item_take) begin
            item_started <= 1'b0;
            if (item_final) begin
              finished <= 1'b1;
              emit_state <= EMIT_IDLE;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
