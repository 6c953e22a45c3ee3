// Fails a run when a leaf reaches a tree engine while it climbs.
module tree_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic        busy_q,
  input logic        climb_q,
  input logic        leaf_valid,
  input logic [19:0] leaf_index
);

  longint cycle = 0;
  longint climb_end = -1;
  longint smallest = -1;
  int     leaves = 0;
  int     landed_in_climb = 0;
  logic   climb_before = 1'b0;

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
        end else if (climb_end >= 0 && (smallest < 0 || cycle - climb_end < smallest)) begin
          smallest = cycle - climb_end;
        end
      end
    end
  end

  final begin
    if (leaves > 0) begin
      $display("TREE %m: %0d leaves, %0d in a climb, smallest margin %0d cycles", leaves, landed_in_climb,
               smallest);
    end
  end

endmodule

bind slh_tree_engine tree_monitor u_monitor (.*);
