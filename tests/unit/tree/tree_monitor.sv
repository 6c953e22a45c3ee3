// Fails a run when a leaf reaches a tree engine while it climbs or its pending register loads.
module tree_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic        busy_q,
  input logic        climb_q,
  input logic        leaf_valid,
  input logic [19:0] leaf_index,
  input logic        pending_enable,
  input logic        pending_q
);

  longint cycle = 0;
  longint climb_end = -1;
  longint smallest[2] = '{-1, -1};   // by the leaf's bit 0
  int     leaves = 0;
  int     landed_in_climb = 0;
  int     pending_loads = 0;
  int     pending_cycles = 0;
  logic   climb_before = 1'b0;
  logic   reset_seen = 1'b0;

  // The margin of a leaf counts from the first cycle after the last climb
  always @(posedge clk) begin
    cycle <= cycle + 1;
    climb_before <= climb_q;
    if (!rst_n || start) begin
      climb_end = -1;
    end else begin
      if (climb_before && !climb_q) begin
        climb_end = cycle;
      end
      if (busy_q && leaf_valid) begin
        leaves++;
        if (climb_q) begin
          landed_in_climb++;
          $display("TREE ERROR %m: leaf %0d landed while the engine climbs", leaf_index);
        end else if (climb_end >= 0 && (smallest[leaf_index[0]] < 0 || cycle - climb_end < smallest[leaf_index[0]])) begin
          smallest[leaf_index[0]] = cycle - climb_end;
        end
      end
    end
  end

  // PENDING REGISTER
  // Both are counted only once the engine has been reset, because a run from
  // a random or all-ones start may hold either high before reset acts.
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && pending_enable) begin
      pending_loads++;
      $display("TREE ERROR %m: pending register loads leaf %0d", leaf_index);
    end
    if (reset_seen && rst_n && pending_q) begin
      pending_cycles++;
      $display("TREE ERROR %m: pending flag set");
    end
  end

  function automatic string margin(longint cycles);
    return cycles < 0 ? "none" : $sformatf("%0d", cycles);
  endfunction

  final begin
    if (leaves == 0) begin
      $display("TREE %m: no leaves, %0d pending loads, %0d cycles pending", pending_loads, pending_cycles);
    end else begin
      $display("TREE %m: %0d leaves, %0d in a climb, %0d pending loads, %0d cycles pending, smallest margin %s cycles before an even leaf and %s before an odd one",
               leaves, landed_in_climb, pending_loads, pending_cycles, margin(smallest[0]), margin(smallest[1]));
    end
  end

endmodule

bind slh_tree_engine tree_monitor u_monitor (.*);
