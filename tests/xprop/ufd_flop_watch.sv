`timescale 1ns / 1ps

package ufd_flop_watch_pkg;

  bit armed = 0;
  int watched = 0;
  int skipped = 0;
  int unknown = 0;
  int flops_unknown = 0;
  int never_clocked = 0;
  event tally;

endpackage

// Bound into every flip-flop cell of a netlist and sampled on the cell's own
// clock. Flip-flops inside the switched row are left out, since their supply
// is off in this run.
module ufd_flop_watch (
  input logic clk,
  input logic q
);

  localparam int REPORT_LIMIT = 20;

  bit always_on = 1;
  bit clocked = 0;
  bit seen = 0;

  function automatic bit inside_switched_row(string path);
    string name;
    for (int k = 4; k < 8; k++) begin
      name = $sformatf("u_tile_%0d.", k);
      for (int i = 0; i + name.len() <= path.len(); i++)
        if (path.substr(i, i + name.len() - 1) == name)
          return 1;
    end
    return 0;
  endfunction

  initial begin
    always_on = !inside_switched_row($sformatf("%m"));
    if (always_on)
      ufd_flop_watch_pkg::watched++;
    else
      ufd_flop_watch_pkg::skipped++;
  end

  always @(posedge clk) begin
    if (ufd_flop_watch_pkg::armed)
      clocked = 1;
    if (ufd_flop_watch_pkg::armed && always_on && $isunknown(q)) begin
      if (ufd_flop_watch_pkg::unknown < REPORT_LIMIT)
        $display("%t ERROR unknown: flip-flop %m holds %b", $realtime, q);
      ufd_flop_watch_pkg::unknown++;
      if (!seen)
        ufd_flop_watch_pkg::flops_unknown++;
      seen = 1;
    end
  end

  // always-on flip-flops whose clock has not run since the reset
  always @(ufd_flop_watch_pkg::tally) begin
    if (always_on && !clocked)
      ufd_flop_watch_pkg::never_clocked++;
  end

endmodule

// every flip-flop cell of the kit, in each threshold flavor
bind DFFHQNx1_ASAP7_75t_R ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind DFFHQNx2_ASAP7_75t_R ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind DFFHQNx3_ASAP7_75t_R ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind DFFHQx4_ASAP7_75t_R ufd_flop_watch u_watch (.clk(CLK), .q(Q));
bind DFFLQNx1_ASAP7_75t_R ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind DFFLQNx2_ASAP7_75t_R ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind DFFLQNx3_ASAP7_75t_R ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind DFFLQx4_ASAP7_75t_R ufd_flop_watch u_watch (.clk(CLK), .q(Q));
bind DFFASRHQNx1_ASAP7_75t_R ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind SDFHx1_ASAP7_75t_R ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind SDFHx2_ASAP7_75t_R ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind SDFHx3_ASAP7_75t_R ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind SDFHx4_ASAP7_75t_R ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind SDFLx1_ASAP7_75t_R ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind SDFLx2_ASAP7_75t_R ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind SDFLx3_ASAP7_75t_R ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind SDFLx4_ASAP7_75t_R ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind DFFHQNx1_ASAP7_75t_L ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind DFFHQNx2_ASAP7_75t_L ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind DFFHQNx3_ASAP7_75t_L ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind DFFHQx4_ASAP7_75t_L ufd_flop_watch u_watch (.clk(CLK), .q(Q));
bind DFFLQNx1_ASAP7_75t_L ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind DFFLQNx2_ASAP7_75t_L ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind DFFLQNx3_ASAP7_75t_L ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind DFFLQx4_ASAP7_75t_L ufd_flop_watch u_watch (.clk(CLK), .q(Q));
bind DFFASRHQNx1_ASAP7_75t_L ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind SDFHx1_ASAP7_75t_L ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind SDFHx2_ASAP7_75t_L ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind SDFHx3_ASAP7_75t_L ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind SDFHx4_ASAP7_75t_L ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind SDFLx1_ASAP7_75t_L ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind SDFLx2_ASAP7_75t_L ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind SDFLx3_ASAP7_75t_L ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind SDFLx4_ASAP7_75t_L ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind DFFHQNx1_ASAP7_75t_SL ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind DFFHQNx2_ASAP7_75t_SL ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind DFFHQNx3_ASAP7_75t_SL ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind DFFHQx4_ASAP7_75t_SL ufd_flop_watch u_watch (.clk(CLK), .q(Q));
bind DFFLQNx1_ASAP7_75t_SL ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind DFFLQNx2_ASAP7_75t_SL ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind DFFLQNx3_ASAP7_75t_SL ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind DFFLQx4_ASAP7_75t_SL ufd_flop_watch u_watch (.clk(CLK), .q(Q));
bind DFFASRHQNx1_ASAP7_75t_SL ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind SDFHx1_ASAP7_75t_SL ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind SDFHx2_ASAP7_75t_SL ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind SDFHx3_ASAP7_75t_SL ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind SDFHx4_ASAP7_75t_SL ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind SDFLx1_ASAP7_75t_SL ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind SDFLx2_ASAP7_75t_SL ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind SDFLx3_ASAP7_75t_SL ufd_flop_watch u_watch (.clk(CLK), .q(QN));
bind SDFLx4_ASAP7_75t_SL ufd_flop_watch u_watch (.clk(CLK), .q(QN));
