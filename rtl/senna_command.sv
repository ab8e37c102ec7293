// Command queue and issue.
// Commands wait in a two-entry queue and issue one per cycle in the order received. The
// second entry may go first when it is a malformed command, a RELEASE that is not for the
// slot of a COMMIT in the first entry, or a COMMIT behind a SELECT that waits for a
// pending SELECT and loads another depth. A COMMIT never passes an INIT or COPY, so what
// a SELECT loads and what a COMMIT is judged against follow the command order alone.
module senna_command (
  input  logic              clk,
  input  logic              reset,
  input  logic              rst_n,
  input  logic              ports_open,

  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  logic [31:0]       cmd_data,

  input  logic [15:0][1:0]  slot_state,
  input  logic [15:0][12:0] slot_tag,
  input  logic [15:0]       slot_stale,
  input  logic [15:0][1:0]  slot_start,
  input  logic              stack_free,
  input  logic              select_waiting,
  input  logic [1:0]        select_target,
  input  logic              first_waiting,

  output logic [3:0]        command_index,
  output logic              release_fire,
  output logic              commit_fire,
  output logic [1:0]        commit_source,
  output logic [1:0]        commit_destination,
  output logic              init_fire,
  output logic [5:0]        init_qp,
  output logic              copy_fire,
  output logic [1:0]        copy_source,
  output logic [1:0]        copy_destination,
  output logic              select_fire,
  output logic [1:0]        select_depth,
  output logic              refused_event,
  output logic              queue_select,
  output logic [1:0]        queue_selects,
  output logic              queue_stack
);

  localparam logic [1:0] Held = 2'd2;

  typedef struct packed {
    logic bad;
    logic init;
    logic copy;
    logic commit;
    logic release_slot;
    logic select;
  } kind_t;

  function automatic kind_t decode(input logic [31:0] data);
    logic [28:0] fields;
    kind_t       kind;
    case (data[31:29])
      3'd0: fields = 29'h3F;
      3'd1: fields = 29'hF;
      3'd2: fields = 29'hFFFFF;
      3'd3: fields = 29'h3FFFF;
      3'd4: fields = 29'h3;
      default: fields = 29'h0;
    endcase
    kind.bad = data[31:29] > 3'd4 || (data[28:0] & ~fields) != 29'd0;
    kind.init = !kind.bad && data[31:29] == 3'd0;
    kind.copy = !kind.bad && data[31:29] == 3'd1;
    kind.commit = !kind.bad && data[31:29] == 3'd2;
    kind.release_slot = !kind.bad && data[31:29] == 3'd3;
    kind.select = !kind.bad && data[31:29] == 3'd4;
    return kind;
  endfunction

  // Queue
  logic [1:0]       entry_valid;
  logic [1:0][31:0] entry_data;
  kind_t [1:0]      entry_kind;
  logic [1:0]       entry_ready;
  logic [1:0]       entry_held;
  logic [1:0]       entry_committable;
  logic [1:0][3:0]  entry_index;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic [3:0] index;
    logic       slot_exists;
    logic       held;
    logic       behind_select;
    assign entry_kind[entry] = decode(entry_data[entry]);
    assign index = {entry_data[entry][1:0], entry_data[entry][3:2]};
    assign slot_exists = !entry_data[entry][4];
    assign entry_index[entry] = index;

    // A held slot with the named tag, and for a COMMIT one that is not stale
    assign held = slot_exists && slot_state[index] == Held && slot_tag[index] == entry_data[entry][17:5];
    assign entry_held[entry] = held;
    assign entry_committable[entry] = held && !slot_stale[index];

    // A COMMIT into the depth of the pending SELECT waits until the load has finished.
    assign behind_select = select_waiting && entry_data[entry][19:18] == select_target;

    // A SELECT stays queued while a first beat of the epoch it ends waits for a slot, since
    // one with nothing to load would end that epoch at once.
    assign entry_ready[entry] = entry_kind[entry].bad || entry_kind[entry].release_slot
                             || (entry_kind[entry].commit && stack_free && !behind_select)
                             || ((entry_kind[entry].init || entry_kind[entry].copy) && stack_free && !select_waiting)
                             || (entry_kind[entry].select && stack_free && !select_waiting && !first_waiting);
  end

  // Issue
  logic issue_first;
  logic issue_second;
  logic overtake;
  logic same_slot;
  logic same_depth;
  logic deferred;

  assign same_slot = entry_index[0] == entry_index[1] && entry_data[0][4] == entry_data[1][4];
  assign same_depth = entry_kind[0].select && entry_data[0][1:0] == entry_data[1][19:18];
  assign deferred = entry_kind[0].select && select_waiting;
  assign overtake = entry_kind[1].bad
                 || (entry_kind[1].release_slot && !(entry_kind[0].commit && same_slot))
                 || (entry_kind[1].commit && deferred && !same_depth);

  assign issue_first = entry_valid[0] && entry_ready[0];
  assign issue_second = entry_valid[1] && !issue_first && overtake && entry_ready[1];

  logic   issue;
  logic   issue_entry;
  kind_t  kind;
  logic   held;
  logic   committable;

  assign issue = issue_first || issue_second;
  assign issue_entry = issue_second;
  assign kind = entry_kind[issue_entry];
  assign held = entry_held[issue_entry];
  assign committable = entry_committable[issue_entry];

  assign command_index = entry_index[issue_entry];
  assign release_fire = issue && kind.release_slot && held;
  assign commit_fire = issue && kind.commit && committable;
  assign commit_source = slot_start[command_index];
  assign commit_destination = issue_entry ? entry_data[1][19:18] : entry_data[0][19:18];
  assign init_fire = issue && kind.init;
  assign init_qp = issue_entry ? entry_data[1][5:0] : entry_data[0][5:0];
  assign copy_fire = issue && kind.copy;
  assign copy_source = issue_entry ? entry_data[1][1:0] : entry_data[0][1:0];
  assign copy_destination = issue_entry ? entry_data[1][3:2] : entry_data[0][3:2];
  assign select_fire = issue && kind.select;
  assign select_depth = issue_entry ? entry_data[1][1:0] : entry_data[0][1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      refused_event <= 1'b0;
    end else begin
      refused_event <= issue && (kind.bad || (kind.release_slot && !held) || (kind.commit && !committable));
    end
  end

  // Queue update
  logic       push;
  logic       keep_first;
  logic       keep_second;
  logic [1:0] valid_next;

  assign push = cmd_valid && cmd_ready;
  assign keep_first = entry_valid[0] && !issue_first;
  assign keep_second = entry_valid[1] && !issue_second;

  always_comb begin
    if (keep_first) begin
      valid_next = {keep_second || push, 1'b1};
    end else begin
      valid_next = {keep_second && push, keep_second || push};
    end
  end

  // As at the coefficient port, the raw reset input clears ready a cycle early.
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 2'b00;
      cmd_ready <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      cmd_ready <= rst_n && ports_open && valid_next != 2'b11;
    end
  end

  always_ff @(posedge clk) begin
    if (keep_first) begin
      if (!keep_second) begin
        entry_data[1] <= cmd_data;
      end
    end else if (keep_second) begin
      entry_data[0] <= entry_data[1];
      entry_data[1] <= cmd_data;
    end else begin
      entry_data[0] <= cmd_data;
    end
  end

  // Queue contents for the dispatcher and the status
  assign queue_select = (entry_valid[0] && entry_kind[0].select) || (entry_valid[1] && entry_kind[1].select);
  assign queue_selects = 2'(entry_valid[0] && entry_kind[0].select) + 2'(entry_valid[1] && entry_kind[1].select);
  assign queue_stack = (entry_valid[0] && !entry_kind[0].bad && !entry_kind[0].release_slot)
                    || (entry_valid[1] && !entry_kind[1].bad && !entry_kind[1].release_slot);

endmodule
