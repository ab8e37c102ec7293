// Shared state of the lane bench and its stand-in walkers
package lane_bench_pkg;

  class Script;
    int unsigned contexts[$];
    bit          values[$];
    int unsigned bypass;
    int unsigned gap;
  endclass

  // bin scripts waiting for each slot's next first beat
  Script scripts[8][$];

  // level data the bench wrote, by slot and address
  logic [255:0] level_data[8][64];

  int errors = 0;
  int checks = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR: %s", message);
      end
    end
  endfunction

endpackage
