// Plane and pass order of one SAO agent against the latched pass set.
module ilf_sao_sequencer #(
  parameter bit CHAINED = 1'b1          // a plane may start in the cycle the last one finishes
) (
  input  logic       clk,
  input  logic       rst_n_local,

  input  logic       set_loaded,
  input  logic       set_id,
  input  logic       finish,            // the agent ends its plane this cycle, only while started

  output logic       started,           // a plane is in progress
  output logic [1:0] plane,
  output logic       start,             // a plane starts this cycle
  output logic [1:0] start_plane,
  output logic       released           // the agent reads the set no more
);

  logic       id;
  logic       target_id;
  logic [1:0] target_plane;
  logic       idle;
  logic [1:0] plane_after;

  assign idle = !started || (CHAINED && finish);
  assign plane_after = plane == 2'd2 ? 2'd0 : plane + 2'd1;
  assign target_plane = finish ? plane_after : plane;
  assign target_id = finish && plane == 2'd2 ? !id : id;
  assign start = idle && set_loaded && set_id == target_id;

  // A plane can start only from idle or with the finish of a started one, so the plane to start
  // follows from the registers alone. The agents decode their geometry from it, which keeps that
  // logic off the path from finish.
  assign start_plane = started ? plane_after : plane;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      started <= 1'b0;
      plane <= 2'd0;
      id <= 1'b0;
    end else if (idle || finish) begin
      started <= start;
      plane <= target_plane;
      id <= target_id;
    end
  end

  // The set is free once the agent has latched its last plane
  assign released = id != set_id || (plane == 2'd2 && started);

  a_finish_started : assert property (@(posedge clk) disable iff (rst_n_local !== 1'b1)
    finish |-> started);

endmodule
