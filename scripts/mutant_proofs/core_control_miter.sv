// ard_core_control beside its mutant, behind the reset control and a model of
// each lane's reset re-timing and stat_error flops. The clock, both reset pins
// and test_mode are free in every step, so reset pulses may start and end
// between clock edges.
module core_control_miter (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,
  input  logic        test_mode,

  input  logic [3:0]  lane_error_next,

  input  logic        reg_reset_n,
  input  logic        control_enable,
  input  logic [5:0]  control_init_state,
  input  logic [47:0] control_quality_map,
  input  logic        register_write,
  input  logic [3:0]  lane_stat_busy,
  input  logic        walk_stat_busy,
  input  logic        dealer_idle,
  input  logic        reference_idle,
  input  logic        packer_idle,
  input  logic        block_dealt,
  input  logic        block_end_seen,
  input  logic        reference_done,
  input  logic        reference_short,
  input  logic        block_sent,
  input  logic [2:0]  reads_sent
);

  // Reset control, both domains on one clock
  logic       core_reset_n;
  logic [3:0] lane_reset_n;

  ard_reset_control u_reset_control (
    .clk_core     (clk),
    .clk_reg      (clk),
    .test_mode    (test_mode),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .core_reset_n (core_reset_n),
    .reg_reset_n  (),
    .lane_reset_n (lane_reset_n),
    .walk_reset_n ()
  );

  // Lane reset re-timing and stat_error, as in ard_lane
  logic [3:0] lane_retimed_n;
  logic [3:0] lane_stat_error;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      lane_retimed_n[lane] <= lane_reset_n[lane];
    end

    always_ff @(posedge clk) begin
      if (!lane_retimed_n[lane]) begin
        lane_stat_error[lane] <= 1'b0;
      end else begin
        lane_stat_error[lane] <= lane_error_next[lane];
      end
    end
  end

  // Both versions of the core control
  logic        original_accept_enable;
  logic        original_walk_idle;
  logic [5:0]  original_cfg_init_state;
  logic [47:0] original_cfg_quality_map;
  logic [31:0] original_block_count;
  logic [31:0] original_read_count;
  logic [31:0] original_error_count;
  logic [31:0] original_reference_count;
  logic [7:0]  original_status;

  logic        mutant_accept_enable;
  logic        mutant_walk_idle;
  logic [5:0]  mutant_cfg_init_state;
  logic [47:0] mutant_cfg_quality_map;
  logic [31:0] mutant_block_count;
  logic [31:0] mutant_read_count;
  logic [31:0] mutant_error_count;
  logic [31:0] mutant_reference_count;
  logic [7:0]  mutant_status;

  ard_core_control u_original (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .reg_reset_n         (reg_reset_n),
    .control_enable      (control_enable),
    .control_init_state  (control_init_state),
    .control_quality_map (control_quality_map),
    .register_write      (register_write),
    .lane_stat_busy      (lane_stat_busy),
    .lane_stat_error     (lane_stat_error),
    .walk_stat_busy      (walk_stat_busy),
    .dealer_idle         (dealer_idle),
    .reference_idle      (reference_idle),
    .packer_idle         (packer_idle),
    .block_dealt         (block_dealt),
    .block_end_seen      (block_end_seen),
    .reference_done      (reference_done),
    .reference_short     (reference_short),
    .block_sent          (block_sent),
    .reads_sent          (reads_sent),
    .accept_enable       (original_accept_enable),
    .walk_idle           (original_walk_idle),
    .cfg_init_state      (original_cfg_init_state),
    .cfg_quality_map     (original_cfg_quality_map),
    .block_count         (original_block_count),
    .read_count          (original_read_count),
    .error_count         (original_error_count),
    .reference_count     (original_reference_count),
    .status              (original_status)
  );

  ard_core_control_mutant u_mutant (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .reg_reset_n         (reg_reset_n),
    .control_enable      (control_enable),
    .control_init_state  (control_init_state),
    .control_quality_map (control_quality_map),
    .register_write      (register_write),
    .lane_stat_busy      (lane_stat_busy),
    .lane_stat_error     (lane_stat_error),
    .walk_stat_busy      (walk_stat_busy),
    .dealer_idle         (dealer_idle),
    .reference_idle      (reference_idle),
    .packer_idle         (packer_idle),
    .block_dealt         (block_dealt),
    .block_end_seen      (block_end_seen),
    .reference_done      (reference_done),
    .reference_short     (reference_short),
    .block_sent          (block_sent),
    .reads_sent          (reads_sent),
    .accept_enable       (mutant_accept_enable),
    .walk_idle           (mutant_walk_idle),
    .cfg_init_state      (mutant_cfg_init_state),
    .cfg_quality_map     (mutant_cfg_quality_map),
    .block_count         (mutant_block_count),
    .read_count          (mutant_read_count),
    .error_count         (mutant_error_count),
    .reference_count     (mutant_reference_count),
    .status              (mutant_status)
  );

  // Power-up: rst_core_n is low in the first step
  logic first_step = 1'b1;

  always @($global_clock) begin
    first_step <= 1'b0;
  end

  always_comb begin
    if (first_step) begin
      assume (!rst_core_n);
    end
  end

  // Compare from the third edge on. With the pin low before edge 1, the core
  // control takes the reset from edge 3, and the flops of the reset path hold
  // power-up values until then.
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  // test_mode is low through power-up, and in one task always
  always_comb begin
`ifdef TEST_MODE_LOW
    assume (!test_mode);
`else
    if (edges != 2'd3) begin
      assume (!test_mode);
    end
`endif
  end

  always_comb begin
    if (edges == 2'd3) begin
`ifndef OTHER_OUTPUTS
      assert (mutant_error_count == original_error_count);
`endif
`ifndef ERROR_COUNT
      assert ({mutant_accept_enable, mutant_walk_idle, mutant_cfg_init_state, mutant_cfg_quality_map,
               mutant_block_count, mutant_read_count, mutant_reference_count, mutant_status}
              == {original_accept_enable, original_walk_idle, original_cfg_init_state, original_cfg_quality_map,
                  original_block_count, original_read_count, original_reference_count, original_status});
`endif
    end
  end

endmodule
