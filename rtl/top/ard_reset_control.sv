// Reset synchronizers and distribution for both clock domains and the partitions
module ard_reset_control (
  input  logic       clk_core,
  input  logic       clk_reg,
  input  logic       test_mode,
  input  logic       rst_core_n,
  input  logic       rst_reg_n,
  output logic       core_reset_n,
  output logic       reg_reset_n,
  output logic [3:0] lane_reset_n,
  output logic       walk_reset_n
);

  logic core_synced_n;
  logic core_stage_n;
  logic reg_synced_n;
  logic reg_stage_n;

  ard_reset_sync u_core_sync (
    .clk            (clk_core),
    .reset_n        (rst_core_n),
    .test_mode      (test_mode),
    .synced_reset_n (core_synced_n)
  );

  ard_reset_sync u_reg_sync (
    .clk            (clk_reg),
    .reset_n        (rst_reg_n),
    .test_mode      (test_mode),
    .synced_reset_n (reg_synced_n)
  );

  // Two plain stages, so that each distributed reset is also asserted on an edge
  logic core_held_n;

  always_ff @(posedge clk_core) begin
    core_stage_n <= core_synced_n;
    core_held_n <= core_stage_n;
  end

  always_ff @(posedge clk_reg) begin
    reg_stage_n <= reg_synced_n;
    reg_reset_n <= reg_stage_n;
  end

  // Partition resets, re-timed once more inside each partition
  logic partition_feed_n;
  logic partition_held_n;

  always_ff @(posedge clk_core) begin
    partition_feed_n <= core_held_n;
    partition_held_n <= partition_feed_n;
    lane_reset_n <= {4{core_held_n}};
    walk_reset_n <= core_held_n;
  end

  // The partitions take the reset two edges after the top. The top's logic is
  // held until they leave it too, so that for a pulse of any width no word
  // crosses a boundary while either side is in reset.
  assign core_reset_n = core_held_n & partition_feed_n & partition_held_n;

endmodule
