// Core-domain control: the active configuration, the packet gate, the core
// counters and STATUS. The active configuration is copied from the registers
// in every cycle in which no packet is in flight, and a new packet may start
// only while it equals the registers, so every block is decoded and written
// with one configuration.
module ard_core_control (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        reg_reset_n,
  input  logic        control_enable,
  input  logic [5:0]  control_init_state,
  input  logic [47:0] control_quality_map,
  input  logic        register_write,

  input  logic [3:0]  lane_stat_busy,
  input  logic [3:0]  lane_stat_error,
  input  logic        walk_stat_busy,

  input  logic        dealer_idle,
  input  logic        reference_idle,
  input  logic        packer_idle,
  input  logic        block_dealt,
  input  logic        block_end_seen,
  input  logic        reference_done,
  input  logic        reference_short,
  input  logic        block_sent,
  input  logic [2:0]  reads_sent,

  output logic        accept_enable,
  output logic        walk_idle,
  output logic [5:0]  cfg_init_state,
  output logic [47:0] cfg_quality_map,

  output logic [31:0] block_count,
  output logic [31:0] read_count,
  output logic [31:0] error_count,
  output logic [31:0] reference_count,
  output logic [7:0]  status
);

  // Partition status links
  logic [3:0] lane_busy;
  logic [3:0] lane_error;
  logic       walk_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_busy <= 4'b0000;
      lane_error <= 4'b0000;
      walk_busy <= 1'b0;
    end else begin
      lane_busy <= lane_stat_busy;
      lane_error <= lane_stat_error;
      walk_busy <= walk_stat_busy;
    end
  end

  // Blocks dealt whose end has not yet come out of the walk. Each holds at
  // least one word in some buffer, and all buffers together hold fewer than
  // 1,024 words.
  logic [9:0] blocks_in_flight;
  logic       core_idle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      blocks_in_flight <= '0;
    end else begin
      blocks_in_flight <= blocks_in_flight + 10'(block_dealt) - 10'(block_end_seen);
    end
  end

  assign core_idle = dealer_idle & reference_idle & packer_idle & (blocks_in_flight == 10'd0);
  assign walk_idle = (blocks_in_flight == 10'd0) & !walk_busy;

  // Active configuration
  logic config_equal;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_init_state <= '0;
      cfg_quality_map <= '0;
    end else if (core_idle) begin
      cfg_init_state <= control_init_state;
      cfg_quality_map <= control_quality_map;
    end
  end

  assign config_equal = (cfg_init_state == control_init_state) & (cfg_quality_map == control_quality_map);

  // A register write is taken while register_write is high and lands at the
  // next clk_reg edge, so packets wait from then on.
  assign accept_enable = reg_reset_n & control_enable & config_equal & !register_write;

  // Counters
  logic [2:0] errors;

  assign errors = 3'(lane_error[0]) + 3'(lane_error[1]) + 3'(lane_error[2]) + 3'(lane_error[3]) + 3'(reference_short);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_count <= '0;
      read_count <= '0;
      error_count <= '0;
      reference_count <= '0;
    end else begin
      block_count <= block_count + 32'(block_sent);
      read_count <= read_count + 32'(reads_sent);
      error_count <= error_count + 32'(errors);
      reference_count <= reference_count + 32'(reference_done);
    end
  end

  // STATUS
  logic core_busy;
  logic config_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_busy <= 1'b0;
      config_pending <= 1'b0;
    end else begin
      core_busy <= !core_idle;
      config_pending <= !config_equal;
    end
  end

  assign status = {lane_busy, 1'b0, !reset_n, config_pending, core_busy};

endmodule
