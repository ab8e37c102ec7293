// Reference model of the Senna-RE rate rules for the top-level bench
package senna_bench_pkg;

  localparam int LANES = 4;
  localparam int SLOTS = 4;
  localparam int DEPTHS = 4;
  localparam int CONTEXTS = 256;

  // context bases
  localparam int LASTX = 0;
  localparam int LASTY = 24;
  localparam int CSBF = 48;
  localparam int SIG = 52;
  localparam int GT1 = 72;
  localparam int PAR = 102;
  localparam int GT3 = 132;

  // binarization tables
  localparam int GROUP [32] = '{0, 1, 2, 3, 4, 4, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7,
                                8, 8, 8, 8, 8, 8, 8, 8, 9, 9, 9, 9, 9, 9, 9, 9};
  localparam int RICE [32] = '{0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 2, 2,
                               2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 3, 3, 3, 3};

  // diagonal scan of a 4x4 subblock
  localparam int SCAN_X [16] = '{0, 0, 1, 0, 1, 2, 0, 1, 2, 3, 1, 2, 3, 2, 3, 3};
  localparam int SCAN_Y [16] = '{0, 1, 0, 2, 1, 0, 3, 2, 1, 0, 3, 2, 1, 3, 2, 3};

  // entropy of a bin, units of 2^-15 bit
  localparam int ENT [128] = '{
    262143, 210208, 186059, 170153, 158272, 148785, 140888, 134123,
    128206, 122948, 118217, 113916, 109974, 106336, 102958, 99805,
    96849, 94068, 91441, 88952, 86588, 84336, 82187, 80131,
    78161, 76270, 74452, 72700, 71012, 69382, 67806, 66280,
    64803, 63370, 61980, 60629, 59316, 58038, 56794, 55582,
    54400, 53247, 52121, 51022, 49947, 48897, 47869, 46863,
    45878, 44913, 43968, 43041, 42132, 41240, 40364, 39505,
    38660, 37831, 37016, 36215, 35427, 34652, 33889, 33139,
    32400, 31673, 30957, 30251, 29556, 28871, 28195, 27529,
    26873, 26225, 25586, 24956, 24334, 23720, 23114, 22515,
    21925, 21341, 20764, 20195, 19632, 19076, 18526, 17983,
    17446, 16914, 16389, 15870, 15356, 14847, 14344, 13847,
    13354, 12867, 12385, 11907, 11434, 10966, 10503, 10044,
    9589, 9139, 8693, 8251, 7813, 7380, 6950, 6524,
    6102, 5684, 5269, 4858, 4450, 4046, 3646, 3248,
    2854, 2464, 2076, 1692, 1311, 932, 557, 185};

  // command opcodes
  localparam logic [2:0] OP_INIT = 3'd0;
  localparam logic [2:0] OP_COPY = 3'd1;
  localparam logic [2:0] OP_COMMIT = 3'd2;
  localparam logic [2:0] OP_RELEASE = 3'd3;
  localparam logic [2:0] OP_SELECT = 3'd4;

  // APB register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_LANE_ENABLE = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_COUNTER_SNAPSHOT = 12'h010;
  localparam logic [11:0] REG_CANDIDATES = 12'h020;
  localparam logic [11:0] REG_CONTEXT_BINS = 12'h024;
  localparam logic [11:0] REG_BYPASS_BITS = 12'h028;
  localparam logic [11:0] REG_STALL_CYCLES = 12'h02C;
  localparam logic [11:0] REG_REFUSED = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h53524501;

  // candidate life
  typedef enum int {QUEUED, RUNNING, HELD, FREED, DROPPED} life_t;

  function automatic int min_int(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int rate_index(int c);
    return (5 * c + 4) % 16;
  endfunction

  function automatic logic [31:0] init_state(int c, int qp);
    int iv;
    int m;
    int n;
    int pre;
    logic [14:0] p;
    iv = (37 * c + 13) % 64;
    m = (iv >> 3) - 4;
    n = (iv % 8) * 18 + 1;
    pre = ((m * (min_int(qp, 63) - 16)) >>> 1) + n;
    pre = max_int(1, min_int(127, pre));
    p = 15'(pre << 8);
    return {2'b00, p, p};
  endfunction

  function automatic int golomb_length(int unsigned value, int k);
    int unsigned q;
    int bits;
    q = value >> k;
    if (q < 5)
      return int'(q) + 1 + k;
    bits = 0;
    while ((q - 4) >> (bits + 1) != 0)
      bits++;
    return 5 + 2 * bits + 1 + k;
  endfunction

  // small deterministic generator, independent of the simulator's seeding
  class Rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned next32();
      longint unsigned value;
      value = next64();
      return value[63:32];
    endfunction

    function int range(int low, int high);
      int unsigned span;
      span = int'(high - low + 1);
      return low + int'(next32() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [511:0] wide();
      logic [511:0] value;
      for (int i = 0; i < 16; i++)
        value[32 * i +: 32] = next32();
      return value;
    endfunction
  endclass

  class ContextSet;
    logic [31:0] state [CONTEXTS];

    function void fill_init(int qp);
      for (int c = 0; c < CONTEXTS; c++)
        state[c] = init_state(c, qp);
    endfunction

    function ContextSet copy();
      ContextSet other;
      other = new();
      other.state = state;
      return other;
    endfunction
  endclass

  class Candidate;
    // descriptor
    int tag;
    bit hold;
    bit epoch;
    int log2_width;
    int log2_height;
    bit chroma;
    int last_x;
    int last_y;

    // levels by subblock address 8 sy + sx, and the beats after the first
    logic [255:0] block [64];
    int beat_address [$];
    int beat_gap [$];
    logic [31:0] given_desc [$];
    bit open_end;
    bit broken;

    bit trace;
    int workload_set = -1;
    int winner_of = -1;

    // expectation given by a directed case instead of the model
    bit from_case;
    int unsigned case_rate;
    int case_bins;

    // expected result and final contexts
    int unsigned rate;
    int bin_count;
    int bypass;
    logic [31:0] final_state [CONTEXTS];
    bit dirty [CONTEXTS];
    bit evaluated;

    // life in the bench
    life_t life;
    int epoch_index;
    int start_depth;
    bit stale;
    int lane;
    int slot;
    int offer_cycle;
    int start_cycle;
    int result_cycle;
    int unsigned got_rate;

    function new();
      life = QUEUED;
      offer_cycle = -1;
      start_cycle = -1;
      result_cycle = -1;
      lane = -1;
      slot = -1;
      stale = 1'b0;
      for (int a = 0; a < 64; a++)
        block[a] = '0;
    endfunction

    function int width();
      return 4 << log2_width;
    endfunction

    function int height();
      return 4 << log2_height;
    endfunction

    function int last_address();
      int lx;
      int ly;
      lx = last_x & (width() - 1);
      ly = last_y & (height() - 1);
      return 8 * (ly >> 2) + (lx >> 2);
    endfunction

    function void set_level(int x, int y, int value);
      int address;
      int index;
      address = 8 * (y >> 2) + (x >> 2);
      index = 4 * (y & 3) + (x & 3);
      block[address][16 * index +: 16] = 16'(value);
    endfunction

    function int get_level(int x, int y);
      int address;
      int index;
      logic signed [15:0] value;
      address = 8 * (y >> 2) + (x >> 2);
      index = 4 * (y & 3) + (x & 3);
      value = block[address][16 * index +: 16];
      return int'(value);
    endfunction

    // forward scan of the subblock grid, as addresses
    function void build_scan(ref int scan [$]);
      int grid_width;
      int grid_height;
      grid_width = width() / 4;
      grid_height = height() / 4;
      scan.delete();
      for (int d = 0; d <= grid_width + grid_height - 2; d++)
        for (int y = grid_height - 1; y >= 0; y--)
          if (d - y >= 0 && d - y < grid_width)
            scan.push_back(8 * y + d - y);
    endfunction

    // beats for the subblocks before the last, in reverse scan
    function void choose_beats(Rng rng, int percent);
      int scan [$];
      int last;
      build_scan(scan);
      last = 0;
      foreach (scan[i])
        if (scan[i] == last_address())
          last = i;
      beat_address.delete();
      for (int i = last - 1; i >= 0; i--)
        if (percent >= 100 || rng.chance(percent))
          beat_address.push_back(scan[i]);
    endfunction

    function int beat_count();
      return 1 + beat_address.size();
    endfunction

    function logic [31:0] first_desc();
      logic [31:0] desc;
      if (given_desc.size() > 0)
        return given_desc[0];
      desc[31] = 1'b1;
      desc[30] = beat_address.size() == 0 && !open_end;
      desc[29:17] = 13'(tag);
      desc[16] = epoch;
      desc[15] = hold;
      desc[14:10] = 5'(last_y);
      desc[9:5] = 5'(last_x);
      desc[4] = chroma;
      desc[3:2] = 2'(log2_height);
      desc[1:0] = 2'(log2_width);
      return desc;
    endfunction

    function logic [31:0] later_desc(int beat, logic [23:0] filler);
      logic [31:0] desc;
      int address;
      if (given_desc.size() > beat + 1)
        return given_desc[beat + 1];
      address = beat_address[beat];
      desc[31] = 1'b0;
      desc[30] = beat == beat_address.size() - 1 && !open_end;
      desc[29:6] = filler;
      desc[5:3] = 3'(address >> 3);
      desc[2:0] = 3'(address & 7);
      return desc;
    endfunction

    function logic [63:0] expected_word();
      if (from_case)
        return {epoch, hold, 12'(case_bins), 3'(slot), 2'(lane), 13'(tag), case_rate};
      return {epoch, hold, 12'(bin_count), 3'(slot), 2'(lane), 13'(tag), rate};
    endfunction

    // one context-coded bin
    function void code_bin(int c, bit value);
      int p0;
      int p1;
      int p;
      int q;
      int r;
      int s0;
      int s1;
      p0 = int'(final_state[c][14:0]);
      p1 = int'(final_state[c][29:15]);
      r = rate_index(c);
      s0 = 2 + (r >> 2);
      s1 = s0 + 3 + (r % 4);
      p = (p0 + p1) >> 1;
      q = value ? p : 32767 - p;
      rate += 32'(ENT[q >> 8]);
      bin_count++;
      if (value) begin
        p0 = p0 + ((32768 - p0) >> s0);
        p1 = p1 + ((32768 - p1) >> s1);
      end else begin
        p0 = p0 - (p0 >> s0);
        p1 = p1 - (p1 >> s1);
      end
      if (trace)
        $display("trace tag %0d bin %0d: context %0d value %0d state %h cost %0d", tag, bin_count - 1, c, value, final_state[c], ENT[q >> 8]);
      final_state[c] = {2'b00, 15'(p1), 15'(p0)};
      dirty[c] = 1'b1;
    endfunction

    function void code_last(int value, int log2_size, int base);
      int n;
      int g;
      int cmax;
      int offset;
      int shift;
      n = log2_size;
      g = GROUP[value];
      cmax = 2 * n - 1;
      if (chroma) begin
        offset = 20;
        shift = min_int(2, (1 << n) >> 3);
      end else begin
        offset = 3 * (n - 2) + ((n - 1) >> 2);
        shift = (n + 1) >> 2;
      end
      for (int i = 0; i < g; i++)
        code_bin(base + offset + (i >> shift), 1'b1);
      if (g < cmax)
        code_bin(base + offset + (g >> shift), 1'b0);
    endfunction

    function int last_suffix(int value);
      int g;
      g = GROUP[value];
      return g > 3 ? (g >> 1) - 1 : 0;
    endfunction

    // rate, bins and final contexts from the start contexts
    function void evaluate(ContextSet start);
      int width_levels;
      int height_levels;
      int grid_width;
      int grid_height;
      int lx;
      int ly;
      int last_subblock;
      int last_position;
      int subblock_x [64];
      int subblock_y [64];
      int subblock_order [8][8];
      bit sent [64];
      bit flag [8][8];
      int level [32][32];
      int seen [32][32];
      int remaining;
      bit any_significant;
      int scan [$];

      width_levels = width();
      height_levels = height();
      grid_width = width_levels / 4;
      grid_height = height_levels / 4;
      lx = last_x & (width_levels - 1);
      ly = last_y & (height_levels - 1);

      for (int c = 0; c < CONTEXTS; c++) begin
        final_state[c] = start.state[c];
        dirty[c] = 1'b0;
      end
      rate = 0;
      bin_count = 0;
      bypass = 0;

      // subblock scan
      for (int a = 0; a < 8; a++)
        for (int b = 0; b < 8; b++) begin
          subblock_order[a][b] = 99;
          flag[a][b] = 1'b0;
        end
      build_scan(scan);
      foreach (scan[i]) begin
        subblock_x[i] = scan[i] & 7;
        subblock_y[i] = scan[i] >> 3;
        subblock_order[subblock_x[i]][subblock_y[i]] = i;
      end
      last_subblock = subblock_order[lx >> 2][ly >> 2];
      last_position = 0;
      for (int p = 0; p < 16; p++)
        if (SCAN_X[p] == (lx & 3) && SCAN_Y[p] == (ly & 3))
          last_position = p;

      // sent subblocks
      for (int i = 0; i < 64; i++)
        sent[i] = 1'b0;
      sent[last_subblock] = 1'b1;
      foreach (beat_address[k]) begin
        int sx;
        int sy;
        sx = beat_address[k] & 7;
        sy = beat_address[k] >> 3;
        if (sx < grid_width && sy < grid_height && subblock_order[sx][sy] <= last_subblock)
          sent[subblock_order[sx][sy]] = 1'b1;
      end

      // effective levels
      for (int x = 0; x < 32; x++)
        for (int y = 0; y < 32; y++) begin
          level[x][y] = 0;
          seen[x][y] = 0;
        end
      for (int i = 0; i <= last_subblock; i++)
        if (sent[i])
          for (int p = 0; p < 16; p++)
            if (i != last_subblock || p <= last_position) begin
              int x;
              int y;
              int v;
              x = 4 * subblock_x[i] + SCAN_X[p];
              y = 4 * subblock_y[i] + SCAN_Y[p];
              v = get_level(x, y);
              level[x][y] = v < 0 ? -v : v;
            end

      // last position
      code_last(lx, log2_width + 2, LASTX);
      code_last(ly, log2_height + 2, LASTY);
      bypass += last_suffix(lx) + last_suffix(ly);

      remaining = (width_levels * height_levels * 7) >> 2;
      for (int i = last_subblock; i >= 0; i--) begin
        int sx;
        int sy;
        sx = subblock_x[i];
        sy = subblock_y[i];

        // coded_sub_block_flag
        if (i == last_subblock || i == 0) begin
          flag[sx][sy] = 1'b1;
        end else begin
          bit right;
          bit below;
          right = 1'b0;
          below = 1'b0;
          if (sx + 1 < grid_width && subblock_order[sx + 1][sy] <= last_subblock)
            right = flag[sx + 1][sy];
          if (sy + 1 < grid_height && subblock_order[sx][sy + 1] <= last_subblock)
            below = flag[sx][sy + 1];
          flag[sx][sy] = sent[i];
          code_bin(CSBF + 2 * int'(chroma) + int'(right || below), sent[i]);
        end
        if (!flag[sx][sy])
          continue;

        // positions in reverse scan
        any_significant = 1'b0;
        for (int p = (i == last_subblock) ? last_position : 15; p >= 0; p--) begin
          int x;
          int y;
          int v;
          int d;
          int sum1;
          int nsig;
          int sumabs;
          int neighbour_x [5];
          int neighbour_y [5];
          x = 4 * sx + SCAN_X[p];
          y = 4 * sy + SCAN_Y[p];
          v = level[x][y];
          d = x + y;

          // template
          neighbour_x = '{x + 1, x + 2, x, x, x + 1};
          neighbour_y = '{y, y, y + 1, y + 2, y + 1};
          sum1 = 0;
          nsig = 0;
          sumabs = 0;
          for (int k = 0; k < 5; k++)
            if (neighbour_x[k] < width_levels && neighbour_y[k] < height_levels) begin
              int u;
              u = seen[neighbour_x[k]][neighbour_y[k]];
              sum1 += u < 4 ? u : 4 + (u % 2);
              nsig += u != 0 ? 1 : 0;
              sumabs += u;
            end

          if (remaining >= 4) begin
            bit inferred;
            inferred = (i == last_subblock && p == last_position) ||
                       (p == 0 && i != last_subblock && i != 0 && !any_significant);
            if (inferred) begin
              v = max_int(v, 1);
            end else begin
              int s;
              if (chroma)
                s = 12 + min_int((sum1 + 1) >> 1, 3) + (d < 2 ? 4 : 0);
              else
                s = min_int((sum1 + 1) >> 1, 3) + (d < 2 ? 8 : d < 5 ? 4 : 0);
              code_bin(SIG + s, v != 0);
              remaining--;
              if (v != 0)
                any_significant = 1'b1;
            end
            if (v > 0) begin
              int t;
              if (chroma)
                t = 20 + min_int(sum1 - nsig, 4) + (d == 0 ? 5 : 0);
              else
                t = min_int(sum1 - nsig, 4) + (d == 0 ? 15 : d < 3 ? 10 : d < 10 ? 5 : 0);
              code_bin(GT1 + t, v > 1);
              remaining--;
              if (v > 1) begin
                code_bin(PAR + t, ((v - 2) % 2) != 0);
                remaining--;
                code_bin(GT3 + t, v > 3);
                remaining--;
              end
              if (v >= 4)
                bypass += golomb_length((v - 4) >> 1, RICE[min_int(max_int(sumabs - 20, 0), 31)]);
              bypass += 1;
            end
          end else begin
            bypass += golomb_length(v, RICE[min_int(sumabs, 31)]);
            if (v > 0)
              bypass += 1;
          end
          seen[x][y] = v;
        end
      end

      rate += 32768 * bypass;
      evaluated = 1'b1;
      if (trace)
        $display("trace tag %0d: %0d bins, %0d bypass bits, rate %0d", tag, bin_count, bypass, rate);
    endfunction
  endclass

  // random candidate of any shape; density and big are percentages
  function automatic Candidate random_candidate(Rng rng, int density, int big, int sent_percent);
    Candidate candidate;
    int width_levels;
    int height_levels;
    int lx;
    int ly;
    candidate = new();
    candidate.log2_width = rng.range(0, 3);
    candidate.log2_height = rng.range(0, 3);
    candidate.chroma = rng.chance(35);
    width_levels = candidate.width();
    height_levels = candidate.height();

    // last position, sometimes with unused high bits set
    if (rng.chance(30)) begin
      lx = rng.range(0, min_int(width_levels - 1, 7));
      ly = rng.range(0, min_int(height_levels - 1, 7));
    end else begin
      lx = rng.range(0, width_levels - 1);
      ly = rng.range(0, height_levels - 1);
    end
    candidate.last_x = lx;
    candidate.last_y = ly;
    if (rng.chance(15))
      candidate.last_x = (lx | (rng.range(0, 31) << (candidate.log2_width + 2))) & 31;
    if (rng.chance(15))
      candidate.last_y = (ly | (rng.range(0, 31) << (candidate.log2_height + 2))) & 31;

    // levels of every subblock
    for (int a = 0; a < 64; a++)
      for (int k = 0; k < 16; k++) begin
        int value;
        value = 0;
        if (rng.chance(density)) begin
          int pick;
          pick = rng.range(0, 99);
          if (pick < 55)
            value = 1;
          else if (pick < 75)
            value = 2;
          else if (pick < 87)
            value = rng.range(3, 5);
          else if (pick < 100 - big)
            value = rng.range(6, 40);
          else if (rng.chance(50))
            value = rng.range(41, 4000);
          else
            value = rng.range(4001, 32767);
          if (rng.chance(50))
            value = -value;
          if (big > 0 && rng.chance(1))
            value = -32768;
        end
        candidate.block[a][16 * k +: 16] = 16'(value);
      end
    if (rng.chance(95) && candidate.get_level(lx, ly) == 0)
      candidate.set_level(lx, ly, rng.chance(50) ? 1 : -1);

    // subblocks before the last, sent in reverse scan order
    candidate.choose_beats(rng, sent_percent);
    return candidate;
  endfunction

  // candidate that reaches far into the last-position, significance and
  // level contexts with few bins: the last subblock and subblock (0, 0)
  function automatic Candidate probe_candidate(int variant);
    Candidate candidate;
    candidate = new();
    candidate.log2_width = variant % 4;
    candidate.log2_height = (variant / 2 + 1) % 4;
    candidate.chroma = variant % 3 == 2;
    candidate.last_x = candidate.width() - 1 - variant % 3;
    candidate.last_y = candidate.height() - 1 - variant % 2;
    for (int x = 0; x < 4; x++)
      for (int y = 0; y < 4; y++) begin
        candidate.set_level(x, y, (x * 7 + y * 3 + variant) % 9 - 4);
        candidate.set_level(candidate.last_x - (candidate.last_x & 3) + x, candidate.last_y - (candidate.last_y & 3) + y, (x * 5 + y + variant) % 7 - 3);
      end
    candidate.set_level(candidate.last_x, candidate.last_y, 2);
    if (candidate.last_address() != 0)
      candidate.beat_address.push_back(0);
    return candidate;
  endfunction

  // size classes of the workload
  localparam int CLASS_LOG2_WIDTH [12] = '{2, 1, 3, 2, 0, 1, 3, 1, 0, 2, 1, 0};
  localparam int CLASS_LOG2_HEIGHT [12] = '{2, 1, 3, 1, 0, 2, 2, 1, 1, 0, 3, 0};
  localparam bit CLASS_CHROMA [12] = '{0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1};

  // levels of the workload in the specification, section Workload and throughput
  class WorkloadSource;
    int unsigned state;

    function new();
      state = 32'h2545F491;
    endfunction

    function int unsigned draw();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function Candidate next(int size_class);
      Candidate candidate;
      int scan [$];
      int last_subblock;
      int last_position;
      bit any;
      candidate = new();
      candidate.log2_width = CLASS_LOG2_WIDTH[size_class];
      candidate.log2_height = CLASS_LOG2_HEIGHT[size_class];
      candidate.chroma = CLASS_CHROMA[size_class];
      any = 1'b0;
      for (int y = 0; y < candidate.height(); y++)
        for (int x = 0; x < candidate.width(); x++) begin
          int unsigned value;
          int magnitude;
          value = draw();
          if (value[31:16] < (45000 >> ((x + y) / 2 + int'(candidate.chroma)))) begin
            magnitude = 1;
            for (int b = 0; b < 32 && value[b]; b++)
              magnitude++;
            magnitude = min_int(magnitude, 16);
            candidate.set_level(x, y, value[15] ? -magnitude : magnitude);
            any = 1'b1;
          end
        end
      if (!any)
        candidate.set_level(0, 0, 1);

      // the last nonzero level in the scan, and the subblocks that hold one
      candidate.build_scan(scan);
      last_subblock = 0;
      last_position = 0;
      foreach (scan[i])
        for (int p = 0; p < 16; p++)
          if (candidate.block[scan[i]][16 * (4 * SCAN_Y[p] + SCAN_X[p]) +: 16] != 0) begin
            last_subblock = i;
            last_position = p;
          end
      candidate.last_x = 4 * (scan[last_subblock] & 7) + SCAN_X[last_position];
      candidate.last_y = 4 * (scan[last_subblock] >> 3) + SCAN_Y[last_position];
      for (int i = last_subblock - 1; i >= 0; i--)
        if (candidate.block[scan[i]] != '0)
          candidate.beat_address.push_back(scan[i]);
      return candidate;
    endfunction
  endclass

  // one beat in the coefficient driver
  class Beat;
    logic [31:0] desc;
    logic [255:0] data;
    int gap;
    bit first;
    bit final_beat;
    bit then_select;
    Candidate candidate;
  endclass

  // one command in the command driver
  class Command;
    logic [31:0] word;
    int gap;
    bit refused;
    Candidate target;
    int serial;
    int accept_cycle;

    function new();
      accept_cycle = -1;
      serial = -1;
    endfunction
  endclass

  // one dispatcher event, in cycle order
  typedef enum int {EV_RESET, EV_RESULT, EV_FIRST, EV_FREE} event_kind_t;

  class Event;
    event_kind_t kind;
    int cycle;
    Candidate candidate;
  endclass

  // a change of the lane enables seen by the core somewhere in a window
  class EnableChange;
    int start;
    int stop;
    logic [3:0] value;
  endclass

endpackage
