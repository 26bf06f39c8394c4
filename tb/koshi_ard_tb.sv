// Testbench of koshi_ard against the top cases in tests/cases
module koshi_ard_tb;

  localparam int MAX_INPUT_BEATS = 16384;
  localparam int MAX_OUTPUT_BEATS = 16384;
  localparam int MAX_PACKETS = 4096;
  localparam int MAX_ERRORS = 10;
  localparam int STALL_LIMIT = 4000;
  localparam int EXPECTED_EDITS_PER_BEAT = 4;
  localparam int ALL_PACKETS = MAX_PACKETS;

  // A header may still be taken on the two core edges after the register
  // domain takes its reset, because s_axis_tready and the enable it follows
  // are both registered.
  localparam int ACCEPT_GRACE_CYCLES = 2;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_VERSION = 12'h004;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_QUALITY_MAP0 = 12'h010;
  localparam logic [11:0] ADDRESS_QUALITY_MAP1 = 12'h014;
  localparam logic [11:0] ADDRESS_BLOCK_COUNT = 12'h020;
  localparam logic [11:0] ADDRESS_READ_COUNT = 12'h024;
  localparam logic [11:0] ADDRESS_ERROR_COUNT = 12'h028;
  localparam logic [11:0] ADDRESS_REFERENCE_COUNT = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h4B41_5244;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000 | EXPECTED_EDITS_PER_BEAT;
  localparam logic [31:0] CONTROL_MASK = 32'h0000_3F01;
  localparam logic [31:0] QUALITY_MAP_MASK = 32'h3F3F_3F3F;
  localparam logic [31:0] STATUS_CORE_BUSY = 32'h0000_0001;
  localparam logic [31:0] STATUS_CONFIG_PENDING = 32'h0000_0002;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h0000_0004;
  localparam logic [31:0] STATUS_LANE_BUSY = 32'h0000_00F0;

  // Changed quality values are the old ones XOR this
  localparam logic [5:0] QUALITY_FLIP = 6'h15;

  // m_axis_tready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  // Clock and resets
  real period_ns = 0.0;
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // Ports
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic [255:0] m_axis_tdata;
  logic [31:0] m_axis_tkeep;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tlast;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic reg_phase;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  koshi_ard dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .reg_phase      (reg_phase),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("ERROR: +period_ns is missing");
      $display("BENCH FAIL");
      $finish;
    end
    forever #(period_ns / 2.0) clk_core = !clk_core;
  end

  // Error count and verdict
  int errors = 0;
  longint cycle = 0;

  function automatic void error(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void fatal(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // clk_reg phase
  // Every check and drive below is made on clk_core. The bench keeps its own
  // copy of reg_phase, locked once after power-up. Neither the divider nor
  // reg_phase has a reset, so the port is checked through both resets too.
  logic phase_locked = 1'b0;
  logic phase_check = 1'b0;
  logic reg_edge_ahead = 1'b0;

  always @(posedge clk_core) begin
    if (phase_check && reg_phase !== reg_edge_ahead) begin
      error($sformatf("reg_phase is %b, expected %b", reg_phase, reg_edge_ahead));
    end
    if (phase_locked) begin
      reg_edge_ahead <= !reg_edge_ahead;
    end else begin
      reg_edge_ahead <= !reg_phase;
    end
  end

  // Case storage
  logic [129:0] input_beats [0:MAX_INPUT_BEATS];
  logic [288:0] output_beats [0:MAX_OUTPUT_BEATS];
  logic [53:0] config_record [0:2];
  logic [127:0] counts_record [0:1];
  int input_count = 0;
  int output_count = 0;
  int packet_count = 0;
  int case_blocks = 0;
  longint case_bases = 0;
  int header_packet [0:MAX_INPUT_BEATS];
  logic packet_is_block [0:MAX_PACKETS - 1];
  int packet_block [0:MAX_PACKETS - 1];
  int packet_first_beat [0:MAX_PACKETS - 1];
  logic [31:0] output_base_bytes [0:MAX_OUTPUT_BEATS];
  int output_reads [0:MAX_OUTPUT_BEATS];
  longint output_cycle [0:MAX_OUTPUT_BEATS];
  logic [5:0] case_init_state = '0;
  logic [47:0] case_quality_map = '0;
  logic [47:0] case_later_quality_map = '0;
  logic [31:0] expected_blocks = '0;
  logic [31:0] expected_reads = '0;
  logic [31:0] expected_errors = '0;
  logic [31:0] expected_references = '0;
  longint max_cycles = 100000;

  // Stream driver state
  logic drive_enable = 1'b0;
  int drive_gap_percent = 0;
  int drive_packet_limit = ALL_PACKETS;
  int drive_beat_limit = MAX_INPUT_BEATS;
  int drive_next = 1;
  logic input_fire = 1'b0;
  int packets_accepted = 0;
  int blocks_accepted = 0;
  longint packet_accept_cycle [0:MAX_PACKETS - 1];
  longint first_block_cycle = -1;
  realtime first_block_time = 0.0;

  // Stream receiver state
  int ready_mode = READY_LOW;
  int ready_percent = 100;
  int burst_left = 0;
  logic burst_low = 1'b0;
  logic receive_ignore = 1'b1;
  int receive_next = 1;
  int blocks_received = 0;
  logic block_new_config [0:MAX_PACKETS - 1];
  longint last_output_cycle = -1;
  realtime last_output_time = 0.0;

  // Checks switched by the runs
  logic stream_protocol_check = 1'b0;
  logic register_protocol_check = 1'b0;
  logic core_quiet_check = 1'b0;
  logic register_quiet_check = 1'b0;
  longint last_progress = 0;

  // Configuration as written
  logic [31:0] configured_control = '0;
  logic [31:0] configured_quality0 = '0;
  logic [31:0] configured_quality1 = '0;

  function automatic logic [255:0] quality_flip(input logic [31:0] bases);
    logic [255:0] flip = '0;
    for (int index = 0; index < 32; index++) begin
      if (bases[index]) begin
        flip[8 * index + 2 +: 6] = QUALITY_FLIP;
      end
    end
    return flip;
  endfunction

  function automatic logic [31:0] quality_word(input logic [47:0] map, input int first_bin);
    logic [31:0] word = '0;
    for (int index = 0; index < 4; index++) begin
      word[8 * index +: 6] = map[6 * (first_bin + index) +: 6];
    end
    return word;
  endfunction

  function automatic logic [31:0] flipped_quality_word(input logic [31:0] word);
    return word ^ {4{2'b00, QUALITY_FLIP}};
  endfunction

  // Case loading
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ERROR: missing case file %s", path);
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  // Packets of the input
  task automatic index_packets(input string name);
    packet_count = 0;
    case_blocks = 0;
    for (int beat = 1; beat <= input_count; beat++) begin
      if (beat == 1 || input_beats[beat - 1][128]) begin
        if (packet_count == MAX_PACKETS) begin
          fatal($sformatf("case %s has more than %0d packets", name, MAX_PACKETS));
        end
        header_packet[beat] = packet_count;
        packet_first_beat[packet_count] = beat;
        packet_is_block[packet_count] = !input_beats[beat][129];
        packet_block[packet_count] = packet_is_block[packet_count] ? case_blocks : -1;
        packet_accept_cycle[packet_count] = -1;
        if (packet_is_block[packet_count]) begin
          block_new_config[case_blocks] = 1'b0;
          case_blocks++;
        end
        packet_count++;
      end else begin
        header_packet[beat] = -1;
      end
    end
  endtask

  task automatic load_case(input string name);
    string prefix;
    int header_left;
    int bases_left;
    logic [63:0] header;
    int reads_found;
    logic [288:0] record;
    logic [31:0] bases;
    prefix = {"tests/cases/top_", name};
    if (!(file_exists({prefix, "_in.memh"}) & file_exists({prefix, "_out.memh"})
          & file_exists({prefix, "_config.memh"}) & file_exists({prefix, "_counts.memh"}))) begin
      fatal({"case ", name, " is incomplete"});
    end
    $readmemh({prefix, "_in.memh"}, input_beats);
    $readmemh({prefix, "_out.memh"}, output_beats);
    $readmemh({prefix, "_config.memh"}, config_record);
    $readmemh({prefix, "_counts.memh"}, counts_record);
    input_count = int'(input_beats[0]);
    output_count = int'(output_beats[0]);
    if (input_count < 1 || input_count > MAX_INPUT_BEATS || output_count < 1 || output_count > MAX_OUTPUT_BEATS
        || !(config_record[0] inside {1, 2}) || counts_record[0] != 1) begin
      fatal($sformatf("case %s has %0d input and %0d output beats, outside the bench's storage", name, input_count, output_count));
    end
    {case_init_state, case_quality_map} = config_record[1];
    case_later_quality_map = config_record[0] == 2 ? config_record[2][47:0] : case_quality_map;
    {expected_blocks, expected_reads, expected_errors, expected_references} = counts_record[1];

    index_packets(name);

    // Base bytes of the output, found by walking the read headers
    header_left = 8;
    bases_left = 0;
    header = '0;
    reads_found = 0;
    case_bases = 0;
    for (int beat = 1; beat <= output_count; beat++) begin
      record = output_beats[beat];
      bases = '0;
      output_reads[beat] = 0;
      output_cycle[beat] = -1;
      for (int index = 0; index < 32; index++) begin
        if (record[256 + index]) begin
          if (bases_left > 0) begin
            bases[index] = 1'b1;
            bases_left--;
            case_bases++;
            output_reads[beat] += int'(bases_left == 0);
          end else begin
            header[8 * (8 - header_left) +: 8] = record[8 * index +: 8];
            header_left--;
            if (header_left == 0) begin
              bases_left = int'(header[46:38]);
              header_left = 8;
              header = '0;
              reads_found++;
              output_reads[beat] += int'(bases_left == 0);
            end
          end
        end
      end
      output_base_bytes[beat] = bases;
      if (record[288] && (bases_left != 0 || header_left != 8)) begin
        fatal($sformatf("case %s: output beat %0d ends a block inside a read", name, beat));
      end
    end
    if (case_blocks != expected_blocks || reads_found != expected_reads) begin
      fatal($sformatf("case %s: %0d blocks and %0d reads in the files, %0d and %0d in its counts",
                      name, case_blocks, reads_found, expected_blocks, expected_reads));
    end
    max_cycles = cycle + 200000 + 100 * input_count;
    $display("case %s: %0d input beats, %0d packets, %0d blocks, %0d reads, %0d output beats",
             name, input_count, packet_count, case_blocks, reads_found, output_count);
  endtask

  task automatic restart_stream();
    drive_enable = 1'b0;
    s_axis_tvalid = 1'b0;
    drive_next = 1;
    drive_packet_limit = ALL_PACKETS;
    drive_beat_limit = MAX_INPUT_BEATS;
    packets_accepted = 0;
    blocks_accepted = 0;
    first_block_cycle = -1;
    receive_next = 1;
    blocks_received = 0;
    last_output_cycle = -1;
  endtask

  // Stream driver
  always @(negedge clk_core) begin
    if (s_axis_tvalid && input_fire) begin
      s_axis_tvalid = 1'b0;
      drive_next = drive_next + 1;
    end
    if (!s_axis_tvalid && drive_enable && drive_next <= input_count && drive_next <= drive_beat_limit) begin
      if (header_packet[drive_next] < drive_packet_limit && $urandom_range(0, 99) >= drive_gap_percent) begin
        {s_axis_tuser, s_axis_tlast, s_axis_tdata} = input_beats[drive_next];
        s_axis_tvalid = 1'b1;
      end
    end
  end

  // Input monitor
  always @(posedge clk_core) begin
    input_fire <= s_axis_tvalid && s_axis_tready;
    if (s_axis_tvalid && s_axis_tready && header_packet[drive_next] >= 0) begin
      packet_accept_cycle[header_packet[drive_next]] = cycle;
      packets_accepted = header_packet[drive_next] + 1;
      if (packet_is_block[header_packet[drive_next]]) begin
        blocks_accepted++;
        if (first_block_cycle < 0) begin
          first_block_cycle = cycle;
          first_block_time = $realtime;
        end
      end
    end
  end

  // Output ready patterns
  always @(negedge clk_core) begin
    case (ready_mode)
      READY_HIGH: m_axis_tready = 1'b1;
      READY_LOW: m_axis_tready = 1'b0;
      READY_RANDOM: m_axis_tready = $urandom_range(0, 99) < ready_percent;
      default: begin
        if (burst_left == 0) begin
          burst_low = !burst_low;
          burst_left = burst_low ? $urandom_range(60, 300) : $urandom_range(100, 400);
        end
        burst_left--;
        m_axis_tready = !burst_low && $urandom_range(0, 99) < 60;
      end
    endcase
  end

  // Output checker
  // Null bytes are compared too, at the 0 that the case format gives them
  task automatic check_output_beat();
    logic [288:0] record;
    logic [255:0] expected_data;
    record = output_beats[receive_next];
    expected_data = record[255:0];
    if (block_new_config[blocks_received]) begin
      expected_data = expected_data ^ quality_flip(output_base_bytes[receive_next]);
    end
    if (m_axis_tlast !== record[288] || m_axis_tkeep !== record[287:256] || m_axis_tdata !== expected_data) begin
      error($sformatf("m_axis beat %0d of block %0d mismatch: tlast %b tkeep %h tdata %h, expected tlast %b tkeep %h tdata %h",
                      receive_next, blocks_received, m_axis_tlast, m_axis_tkeep, m_axis_tdata,
                      record[288], record[287:256], expected_data));
    end
  endtask

  always @(posedge clk_core) begin
    if (m_axis_tvalid && m_axis_tready && !receive_ignore) begin
      if (receive_next > output_count) begin
        error($sformatf("m_axis beat past the end of the case: tlast %b tkeep %h", m_axis_tlast, m_axis_tkeep));
      end else begin
        check_output_beat();
        output_cycle[receive_next] = cycle;
        if (m_axis_tlast) begin
          blocks_received++;
        end
        receive_next++;
        last_output_cycle = cycle;
        last_output_time = $realtime;
      end
    end
  end

  // m_axis handshake rule
  logic output_stalled = 1'b0;
  logic [288:0] output_held = '0;

  always @(posedge clk_core) begin
    if (stream_protocol_check && output_stalled) begin
      assert (m_axis_tvalid && {m_axis_tlast, m_axis_tkeep, m_axis_tdata} === output_held)
        else error("m_axis_tvalid fell or its payload changed before the handshake");
    end
    output_stalled <= m_axis_tvalid && !m_axis_tready;
    output_held <= {m_axis_tlast, m_axis_tkeep, m_axis_tdata};
  end

  // Core reset outputs
  always @(posedge clk_core) begin
    if (core_quiet_check) begin
      assert (!s_axis_tready && !m_axis_tvalid)
        else error($sformatf("during the core reset s_axis_tready is %b and m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
    end
  end

  // AXI4-Lite samples at each clk_reg edge
  logic aw_fire_sample = 1'b0;
  logic w_fire_sample = 1'b0;
  logic b_fire_sample = 1'b0;
  logic ar_fire_sample = 1'b0;
  logic r_fire_sample = 1'b0;
  logic [1:0] bresp_sample = '0;
  logic [31:0] rdata_sample = '0;
  logic [1:0] rresp_sample = '0;
  logic rvalid_sample = 1'b0;
  logic bvalid_sample = 1'b0;
  longint sample_cycle = 0;
  logic response_stalled = 1'b0;
  logic [1:0] response_held = '0;
  logic read_stalled = 1'b0;
  logic [33:0] read_held = '0;
  logic write_ready_previous = 1'b0;
  int writes_open = 0;
  int reads_open = 0;

  always @(posedge clk_core) begin
    if (phase_locked && reg_edge_ahead) begin
      aw_fire_sample <= s_axil_awvalid && s_axil_awready;
      w_fire_sample <= s_axil_wvalid && s_axil_wready;
      b_fire_sample <= s_axil_bvalid && s_axil_bready;
      ar_fire_sample <= s_axil_arvalid && s_axil_arready;
      r_fire_sample <= s_axil_rvalid && s_axil_rready;
      bresp_sample <= s_axil_bresp;
      rdata_sample <= s_axil_rdata;
      rresp_sample <= s_axil_rresp;
      rvalid_sample <= s_axil_rvalid;
      bvalid_sample <= s_axil_bvalid;
      sample_cycle <= cycle;

      // Handshake rules
      if (register_protocol_check) begin
        if (response_stalled) begin
          assert (s_axil_bvalid && s_axil_bresp === response_held)
            else error("s_axil_bvalid fell or s_axil_bresp changed before the handshake");
        end
        if (read_stalled) begin
          assert (s_axil_rvalid && {s_axil_rresp, s_axil_rdata} === read_held)
            else error("s_axil_rvalid fell or the read data changed before the handshake");
        end
        assert (s_axil_awready === s_axil_wready)
          else error($sformatf("s_axil_awready is %b but s_axil_wready %b", s_axil_awready, s_axil_wready));
        assert (!s_axil_awready || (s_axil_awvalid && s_axil_wvalid))
          else error("s_axil_awready is high without both write valids");
        assert (!(s_axil_awready && write_ready_previous))
          else error("s_axil_awready is high on two clk_reg edges in a row");
        assert (!s_axil_bvalid || writes_open > 0)
          else error("s_axil_bvalid without a write taken");
        assert (!s_axil_rvalid || reads_open > 0)
          else error("s_axil_rvalid without a read taken");
        writes_open = writes_open + int'(s_axil_awvalid && s_axil_awready) - int'(s_axil_bvalid && s_axil_bready);
        reads_open = reads_open + int'(s_axil_arvalid && s_axil_arready) - int'(s_axil_rvalid && s_axil_rready);
      end
      response_stalled <= s_axil_bvalid && !s_axil_bready;
      response_held <= s_axil_bresp;
      read_stalled <= s_axil_rvalid && !s_axil_rready;
      read_held <= {s_axil_rresp, s_axil_rdata};
      write_ready_previous <= s_axil_awready;

      // Register reset outputs
      if (register_quiet_check) begin
        assert (!s_axil_awready && !s_axil_wready && !s_axil_arready && !s_axil_bvalid && !s_axil_rvalid)
          else error($sformatf("during the register reset awready %b wready %b arready %b bvalid %b rvalid %b",
                               s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      end
    end
  end

  // Watchdogs
  always @(posedge clk_core) begin
    if ((s_axis_tvalid && s_axis_tready) || (m_axis_tvalid && m_axis_tready)
        || (reg_edge_ahead && ((s_axil_awvalid && s_axil_awready) || (s_axil_bvalid && s_axil_bready)
                               || (s_axil_arvalid && s_axil_arready) || (s_axil_rvalid && s_axil_rready)))) begin
      last_progress <= cycle;
    end
    if (cycle > max_cycles || cycle - last_progress > STALL_LIMIT) begin
      fatal($sformatf("watchdog: %0d input beats of %0d taken, %0d output beats of %0d received, last transfer at cycle %0d",
                      drive_next - 1, input_count, receive_next - 1, output_count, last_progress));
    end
  end

  // Timing helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Returns between the next clk_reg edge and the one after, where the
  // master may change its outputs.
  task automatic reg_cycle();
    do @(posedge clk_core); while (!reg_edge_ahead);
    @(negedge clk_core);
  endtask

  task automatic after_core_edge();
    @(posedge clk_core);
    #(period_ns / 4.0);
  endtask

  task automatic after_reg_edge();
    do @(posedge clk_core); while (!reg_edge_ahead);
    #(period_ns / 4.0);
  endtask

  // AXI4-Lite master
  logic axil_random = 1'b0;
  int axil_ready_percent = 100;

  function automatic logic random_ready();
    return !axil_random || $urandom_range(0, 99) < axil_ready_percent;
  endfunction

  function automatic int random_delay();
    return axil_random ? int'($urandom_range(0, 3)) : 0;
  endfunction

  task automatic register_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output longint taken_cycle);
    int address_delay;
    int data_delay;
    bit address_done;
    bit data_done;
    bit response_done;
    longint data_cycle;
    int waited;
    address_delay = random_delay();
    data_delay = random_delay();
    address_done = 0;
    data_done = 0;
    response_done = 0;
    data_cycle = -1;
    waited = 0;
    taken_cycle = -1;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    while (!response_done) begin
      if (!address_done && address_delay == 0) begin
        s_axil_awvalid = 1'b1;
      end
      if (!data_done && data_delay == 0) begin
        s_axil_wvalid = 1'b1;
      end
      address_delay = address_delay > 0 ? address_delay - 1 : 0;
      data_delay = data_delay > 0 ? data_delay - 1 : 0;
      s_axil_bready = random_ready();
      reg_cycle();
      if (s_axil_awvalid && aw_fire_sample) begin
        address_done = 1;
        taken_cycle = sample_cycle;
        s_axil_awvalid = 1'b0;
      end
      if (s_axil_wvalid && w_fire_sample) begin
        data_done = 1;
        data_cycle = sample_cycle;
        s_axil_wvalid = 1'b0;
      end
      if (s_axil_bready && b_fire_sample) begin
        response_done = 1;
        if (!address_done || !data_done) begin
          error($sformatf("write response at 0x%03h before the write was taken", address));
        end
        if (bresp_sample != 2'b00) begin
          error($sformatf("write at 0x%03h answered %0d, not OKAY", address, bresp_sample));
        end
      end
      waited++;
      if (waited > 200) begin
        error($sformatf("write at 0x%03h timed out", address));
        response_done = 1;
      end
    end
    if (taken_cycle != data_cycle) begin
      error($sformatf("write at 0x%03h: address taken at cycle %0d, data at %0d", address, taken_cycle, data_cycle));
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data, output longint taken_cycle);
    int address_delay;
    bit address_done;
    bit data_done;
    int waited;
    address_delay = random_delay();
    address_done = 0;
    data_done = 0;
    waited = 0;
    taken_cycle = -1;
    data = '0;
    s_axil_araddr = address;
    while (!data_done) begin
      if (!address_done && address_delay == 0) begin
        s_axil_arvalid = 1'b1;
      end
      address_delay = address_delay > 0 ? address_delay - 1 : 0;
      s_axil_rready = random_ready();
      reg_cycle();
      if (s_axil_arvalid && ar_fire_sample) begin
        address_done = 1;
        taken_cycle = sample_cycle;
        s_axil_arvalid = 1'b0;
      end
      if (s_axil_rready && r_fire_sample) begin
        data_done = 1;
        data = rdata_sample;
        if (!address_done) begin
          error($sformatf("read data at 0x%03h before the read was taken", address));
        end
        if (rresp_sample != 2'b00) begin
          error($sformatf("read at 0x%03h answered %0d, not OKAY", address, rresp_sample));
        end
      end
      waited++;
      if (waited > 200) begin
        error($sformatf("read at 0x%03h timed out", address));
        data_done = 1;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    longint taken_cycle;
    register_write(address, data, strobe, taken_cycle);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    longint taken_cycle;
    register_read(address, value, taken_cycle);
    if (value !== expected) begin
      error($sformatf("%s at 0x%03h reads 0x%08h, expected 0x%08h", name, address, value, expected));
    end
  endtask

  task automatic read_status(output logic [31:0] value);
    longint taken_cycle;
    register_read(ADDRESS_STATUS, value, taken_cycle);
  endtask

  // Bring-up and configuration
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (16) @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (24) @(posedge clk_core);
    @(negedge clk_core);
    phase_locked = 1'b1;
    @(negedge clk_core);
    phase_check = 1'b1;
    stream_protocol_check = 1'b1;
    register_protocol_check = 1'b1;
    receive_ignore = 1'b0;
    reg_cycle();
  endtask

  task automatic configure(input logic [5:0] init_state, input logic [47:0] quality_map);
    logic [31:0] control;
    control = {18'd0, init_state, 8'd0};
    configured_control = control | 32'd1;
    configured_quality0 = quality_word(quality_map, 0);
    configured_quality1 = quality_word(quality_map, 4);
    write_register(ADDRESS_CONTROL, control, 4'hF);
    write_register(ADDRESS_QUALITY_MAP0, configured_quality0, 4'hF);
    write_register(ADDRESS_QUALITY_MAP1, configured_quality1, 4'hF);
    write_register(ADDRESS_CONTROL, configured_control, 4'hF);
    expect_register(ADDRESS_CONTROL, configured_control, "CONTROL");
    expect_register(ADDRESS_QUALITY_MAP0, configured_quality0, "QUALITY_MAP0");
    expect_register(ADDRESS_QUALITY_MAP1, configured_quality1, "QUALITY_MAP1");
  endtask

  // Stream control
  task automatic start_stream(input int gap_percent, input int mode, input int percent);
    drive_gap_percent = gap_percent;
    ready_mode = mode;
    ready_percent = percent;
    drive_enable = 1'b1;
  endtask

  task automatic wait_stream_done();
    while (drive_next <= input_count || receive_next <= output_count) begin
      @(negedge clk_core);
    end
  endtask

  task automatic wait_packets_accepted(input int count);
    longint start;
    start = cycle;
    while (packets_accepted < count) begin
      @(negedge clk_core);
      if (cycle - start > 3000) begin
        fatal($sformatf("only %0d of the first %0d packets were taken", packets_accepted, count));
      end
    end
  endtask

  function automatic int block_packet(input int block);
    for (int packet = 0; packet < packet_count; packet++) begin
      if (packet_block[packet] == block) begin
        return packet;
      end
    end
    return packet_count;
  endfunction

  // Packet of the middle block, where a changed configuration starts
  function automatic int middle_packet();
    if (case_blocks < 2) begin
      fatal("the case needs at least two blocks");
    end
    return block_packet(case_blocks / 2);
  endfunction

  // Closing checks
  task automatic finish_checks();
    logic [31:0] status;
    ready_mode = READY_HIGH;
    wait_cycles(64);
    reg_cycle();
    expect_register(ADDRESS_BLOCK_COUNT, expected_blocks, "BLOCK_COUNT");
    expect_register(ADDRESS_READ_COUNT, expected_reads, "READ_COUNT");
    expect_register(ADDRESS_ERROR_COUNT, expected_errors, "ERROR_COUNT");
    expect_register(ADDRESS_REFERENCE_COUNT, expected_references, "REFERENCE_COUNT");
    read_status(status);
    if (status != '0) begin
      error($sformatf("STATUS is 0x%08h once idle, expected 0", status));
    end
    if (writes_open != 0 || reads_open != 0) begin
      error($sformatf("%0d write responses and %0d reads left open", writes_open, reads_open));
    end
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // Background register accesses
  logic traffic_run = 1'b0;
  logic traffic_busy = 1'b0;

  logic [31:0] status_seen = '0;

  // Blocks or reads in the beats received up to a cycle
  function automatic int sent_by(input longint last_cycle, input bit reads);
    int total;
    total = 0;
    for (int beat = 1; beat < receive_next; beat++) begin
      if (output_cycle[beat] <= last_cycle) begin
        total += reads ? output_reads[beat] : int'(output_beats[beat][288]);
      end
    end
    return total;
  endfunction

  // A counter read in traffic lies between the counts of the cycle that
  // takes it and of three cycles before, the count's own latency
  task automatic check_sent_count(input logic [11:0] address, input string name);
    logic [31:0] value;
    longint taken_cycle;
    int low;
    int high;
    register_read(address, value, taken_cycle);
    low = sent_by(taken_cycle - 3, address == ADDRESS_READ_COUNT);
    high = sent_by(taken_cycle, address == ADDRESS_READ_COUNT);
    if (value < low || value > high) begin
      error($sformatf("%s reads %0d at cycle %0d, expected %0d to %0d", name, value, taken_cycle, low, high));
    end
  endtask

  // Error and reference counts never fall, nor pass the case's totals
  logic [31:0] errors_seen = '0;
  logic [31:0] references_seen = '0;

  task automatic check_event_counts();
    logic [31:0] value;
    longint taken_cycle;
    int references;
    register_read(ADDRESS_ERROR_COUNT, value, taken_cycle);
    if (value < errors_seen || value > expected_errors) begin
      error($sformatf("ERROR_COUNT reads %0d after %0d, expected at most %0d", value, errors_seen, expected_errors));
    end
    errors_seen = value;
    register_read(ADDRESS_REFERENCE_COUNT, value, taken_cycle);
    references = 0;
    for (int packet = 0; packet < packets_accepted; packet++) begin
      references += int'(!packet_is_block[packet] && packet_accept_cycle[packet] >= 0 && packet_accept_cycle[packet] < taken_cycle);
    end
    if (value < references_seen || value > references) begin
      error($sformatf("REFERENCE_COUNT reads %0d after %0d, with %0d reference packets taken", value, references_seen, references));
    end
    references_seen = value;
  endtask

  task automatic poll_status();
    logic [31:0] status;
    traffic_busy = 1'b1;
    while (traffic_run) begin
      read_status(status);
      status_seen |= status;
      if ((status & (STATUS_CONFIG_PENDING | STATUS_CORE_RESET)) != '0) begin
        error($sformatf("STATUS is 0x%08h in the workload", status));
      end
      check_sent_count(ADDRESS_READ_COUNT, "READ_COUNT");
      repeat (100) reg_cycle();
    end
    traffic_busy = 1'b0;
  endtask

  // Runs: sustained stream at the block bound
  task automatic run_workload();
    longint span;
    load_case("workload");
    power_up();
    configure(case_init_state, case_quality_map);
    traffic_run = 1'b1;
    fork
      poll_status();
    join_none
    start_stream(0, READY_HIGH, 100);
    wait_stream_done();
    traffic_run = 1'b0;
    wait (!traffic_busy);
    if ((status_seen & (STATUS_LANE_BUSY | STATUS_CORE_BUSY)) != (STATUS_LANE_BUSY | STATUS_CORE_BUSY)) begin
      error($sformatf("STATUS bits seen in the workload 0x%08h, expected core_busy and every lane_busy", status_seen));
    end
    span = last_output_cycle - first_block_cycle + 1;
    $display("FIGURE workload_cycles %0d", span);
    $display("FIGURE throughput_bases_per_cycle %0.4f", real'(case_bases) / real'(span));
    $display("FIGURE workload_start_ns %0.3f", first_block_time);
    $display("FIGURE workload_end_ns %0.3f", last_output_time);
    finish_checks();
  endtask

  // Runs: blocks above the bound
  task automatic run_above_bound();
    longint span;
    load_case("above_bound");
    power_up();
    configure(case_init_state, case_quality_map);
    start_stream(0, READY_HIGH, 100);
    wait_stream_done();
    span = last_output_cycle - first_block_cycle + 1;
    $display("FIGURE above_bound_cycles %0d", span);
    $display("FIGURE above_bound_bases_per_cycle %0.4f", real'(case_bases) / real'(span));
    finish_checks();
    walk_rate_sequence();
    finish_checks();
  endtask

  // Status with the last beat of each block held back
  // The block's output may leave meanwhile, yet its input has not ended, so
  // the block still counts as in flight and in its lane.
  task automatic hold_last_beats();
    int last_beat;
    longint start;
    logic [31:0] status;
    for (int packet = 0; packet < packet_count; packet++) begin
      last_beat = packet + 1 < packet_count ? packet_first_beat[packet + 1] - 1 : input_count;
      if (packet_is_block[packet] && last_beat > packet_first_beat[packet]) begin
        drive_beat_limit = last_beat - 1;
        while (drive_next < last_beat) begin
          @(negedge clk_core);
        end
        start = cycle;
        while (blocks_received <= packet_block[packet] && cycle - start < 1500) begin
          @(negedge clk_core);
        end
        wait_cycles(20);
        reg_cycle();
        read_status(status);
        if ((status & (STATUS_CORE_BUSY | STATUS_CONFIG_PENDING | STATUS_CORE_RESET)) != STATUS_CORE_BUSY
            || (status & STATUS_LANE_BUSY) == '0) begin
          error($sformatf("STATUS is 0x%08h with the last beat of block %0d held, expected core_busy and a lane_busy bit",
                          status, packet_block[packet]));
        end
      end
    end
    drive_beat_limit = MAX_INPUT_BEATS;
  endtask

  // Runs: plain streams with some stalls
  task automatic run_stream(input string name, input int gap_percent, input int ready);
    load_case(name);
    power_up();
    configure(case_init_state, case_quality_map);
    start_stream(gap_percent, READY_RANDOM, ready);
    wait_stream_done();
    finish_checks();
  endtask

  // Runs: malformed input, each block's last beat held once
  task automatic run_malformed();
    load_case("malformed");
    power_up();
    configure(case_init_state, case_quality_map);
    drive_beat_limit = packet_first_beat[block_packet(0)];
    start_stream(10, READY_RANDOM, 80);
    hold_last_beats();
    wait_stream_done();
    finish_checks();
  endtask

  // Runs: random stalls on every port with register traffic beside the stream

  task automatic register_traffic();
    logic [31:0] value;
    traffic_busy = 1'b1;
    while (traffic_run) begin
      case ($urandom_range(0, 11))
        0: expect_register(ADDRESS_ID, ID_VALUE, "ID");
        1: expect_register(ADDRESS_VERSION, VERSION_VALUE, "VERSION");
        2: expect_register(ADDRESS_CONTROL, configured_control, "CONTROL");
        3: expect_register(ADDRESS_QUALITY_MAP0, configured_quality0, "QUALITY_MAP0");
        4: expect_register(ADDRESS_QUALITY_MAP1, configured_quality1, "QUALITY_MAP1");
        5: begin
          read_status(value);
          if ((value & (STATUS_CONFIG_PENDING | STATUS_CORE_RESET | ~32'hF7)) != '0) begin
            error($sformatf("STATUS is 0x%08h in traffic", value));
          end
        end
        6: check_sent_count(ADDRESS_BLOCK_COUNT, "BLOCK_COUNT");
        7: check_sent_count(ADDRESS_READ_COUNT, "READ_COUNT");
        8: check_event_counts();
        9: expect_register(12'h018 | 12'($urandom_range(0, 1)) << 2, 32'd0, "unmapped address");
        10: write_register(ADDRESS_QUALITY_MAP0, configured_quality0, 4'($urandom_range(0, 15)));
        default: write_register(ADDRESS_CONTROL, configured_control, 4'($urandom_range(0, 15)));
      endcase
      repeat ($urandom_range(0, 4)) reg_cycle();
    end
    traffic_busy = 1'b0;
  endtask

  task automatic run_backpressure();
    load_case("above_bound");
    power_up();
    axil_random = 1'b1;
    axil_ready_percent = 40;
    configure(case_init_state, case_quality_map);
    traffic_run = 1'b1;
    fork
      register_traffic();
    join_none
    start_stream(30, READY_BURSTS, 60);
    wait_stream_done();
    traffic_run = 1'b0;
    wait (!traffic_busy);
    finish_checks();
  endtask

  // Runs: core reset in mid-traffic
  task automatic run_core_reset();
    logic [31:0] status;
    load_case("workload");
    power_up();
    configure(case_init_state, case_quality_map);
    start_stream(20, READY_RANDOM, 70);
    while (blocks_received < 2) begin
      @(negedge clk_core);
    end

    // Pin falls; the stream master and slave reset with it
    after_core_edge();
    rst_core_n = 1'b0;
    drive_enable = 1'b0;
    s_axis_tvalid = 1'b0;
    receive_ignore = 1'b1;
    stream_protocol_check = 1'b0;
    repeat (3) @(posedge clk_core);
    @(negedge clk_core);
    core_quiet_check = 1'b1;

    // Register domain during the core reset
    reg_cycle();
    expect_register(ADDRESS_CONTROL, configured_control, "CONTROL in core reset");
    expect_register(ADDRESS_QUALITY_MAP0, configured_quality0, "QUALITY_MAP0 in core reset");
    expect_register(ADDRESS_QUALITY_MAP1, configured_quality1, "QUALITY_MAP1 in core reset");
    read_status(status);
    if ((status & (STATUS_CORE_RESET | STATUS_CORE_BUSY | STATUS_LANE_BUSY)) != STATUS_CORE_RESET) begin
      error($sformatf("STATUS is 0x%08h in core reset", status));
    end
    expect_register(ADDRESS_BLOCK_COUNT, 32'd0, "BLOCK_COUNT in core reset");
    expect_register(ADDRESS_READ_COUNT, 32'd0, "READ_COUNT in core reset");
    expect_register(ADDRESS_ERROR_COUNT, 32'd0, "ERROR_COUNT in core reset");
    expect_register(ADDRESS_REFERENCE_COUNT, 32'd0, "REFERENCE_COUNT in core reset");
    load_case("small");
    restart_stream();
    configure(case_init_state, case_quality_map);

    // Pin rises; the first packet is offered at once, and the domain stays
    // in reset up to the fifth edge
    after_core_edge();
    rst_core_n = 1'b1;
    receive_ignore = 1'b0;
    stream_protocol_check = 1'b1;
    start_stream(0, READY_RANDOM, 70);
    repeat (5) @(posedge clk_core);
    @(negedge clk_core);
    core_quiet_check = 1'b0;
    wait_stream_done();
    finish_checks();
    pulse_sweep(1'b1);
  endtask

  // Runs: core resets two and three edges long around a lane's error pulse
  // A block cut short makes its lane pulse stat_error a fixed time after the
  // block's last beat. Each trial lets the pin fall one cycle later, and rise
  // either before the next edge (a two-edge reset, the shortest the
  // synchronizer gives) or just after it (three edges), so that some trial
  // lines the pulse up with the last edge of the reset. The block is
  // discarded, so its error must not count.
  localparam int SHORT_RESET_TRIALS = 16;

  // One block without reads whose code stops at 16 of its 32 bytes
  task automatic truncated_block_case();
    input_count = 2;
    input_beats[1] = {1'b0, 1'b0, 80'd0, 16'd32, 16'd0, 16'h0B1C};
    input_beats[2] = {1'b0, 1'b1, 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210};
    index_packets("short_reset");
    case_bases = 0;
    output_count = 1;
    output_beats[1] = {1'b1, 32'h0, 256'h0};
    output_base_bytes[1] = '0;
    output_reads[1] = 0;
    expected_blocks = 1;
    expected_reads = 0;
    expected_errors = 1;
    expected_references = 0;
    max_cycles = cycle + 200000;
  endtask

  task automatic run_short_reset();
    truncated_block_case();
    power_up();
    configure(6'd0, 48'd0);
    start_stream(0, READY_HIGH, 100);
    wait_stream_done();
    finish_checks();

    for (int edges = 2; edges <= 3; edges++) begin
      for (int trial = 0; trial < SHORT_RESET_TRIALS; trial++) begin
        restart_stream();
        receive_ignore = 1'b1;
        start_stream(0, READY_HIGH, 100);
        while (drive_next <= input_count) begin
          @(negedge clk_core);
        end
        repeat (trial) @(posedge clk_core);
        after_core_edge();
        rst_core_n = 1'b0;
        drive_enable = 1'b0;
        if (edges == 2) begin
          #(period_ns / 2.0);
        end else begin
          after_core_edge();
        end
        rst_core_n = 1'b1;
        wait_cycles(16);
        reg_cycle();
        expect_register(ADDRESS_ERROR_COUNT, 32'd0,
                        $sformatf("ERROR_COUNT after %0d-edge core reset %0d", edges, trial));
      end
    end

    // The next block is counted again
    restart_stream();
    receive_ignore = 1'b0;
    start_stream(0, READY_HIGH, 100);
    wait_stream_done();
    finish_checks();
    pulse_sweep(1'b0);
  endtask

  // Runs: lane 2's feature buffer drained up to each cycle before its next word
  // Each group sends two blocks without reads, the first block of the
  // workload for lane 2, and one more without reads. m_axis_tready is low
  // from the group's start until a hold time after lane 2's header is taken,
  // so that the lane's feature buffer fills behind the merge, and high from
  // then on. The hold grows by a cycle from group to group, so the end of
  // the drain slides over every cycle up to the lane's next feature word.
  localparam int DRAIN_GROUPS = 32;
  localparam int DRAIN_FIRST_HOLD = 908;
  localparam int DRAIN_BLOCK_SLOT = 2;

  localparam logic [129:0] EMPTY_BLOCK_BEAT = {1'b0, 1'b1, 128'd0};
  localparam logic [288:0] EMPTY_BLOCK_OUTPUT = {1'b1, 32'd0, 256'd0};

  logic [129:0] drain_input [0:63];
  logic [288:0] drain_output [0:255];
  logic [31:0] drain_bases [0:255];
  int drain_reads [0:255];

  task automatic feature_drain_case();
    int reference_end;
    int block_length;
    int output_length;
    int reads;
    load_case("workload");
    reference_end = packet_first_beat[1] - 1;
    block_length = packet_first_beat[2] - packet_first_beat[1];
    output_length = 1;
    while (!output_beats[output_length][288]) begin
      output_length++;
    end
    if (packet_is_block[0] || !packet_is_block[1] || expected_errors != 0 || block_length > 64 || output_length > 256) begin
      fatal($sformatf("the workload's first block, with %0d input and %0d output beats, does not fit the drain run",
                      block_length, output_length));
    end
    reads = 0;
    for (int index = 0; index < block_length; index++) begin
      drain_input[index] = input_beats[packet_first_beat[1] + index];
    end
    for (int index = 0; index < output_length; index++) begin
      drain_output[index] = output_beats[index + 1];
      drain_bases[index] = output_base_bytes[index + 1];
      drain_reads[index] = output_reads[index + 1];
      reads += output_reads[index + 1];
    end

    // Groups after the reference packet
    input_count = reference_end;
    output_count = 0;
    for (int group = 0; group < DRAIN_GROUPS; group++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (slot == DRAIN_BLOCK_SLOT) begin
          for (int index = 0; index < block_length; index++) begin
            input_count++;
            input_beats[input_count] = drain_input[index];
          end
          for (int index = 0; index < output_length; index++) begin
            output_count++;
            output_beats[output_count] = drain_output[index];
            output_base_bytes[output_count] = drain_bases[index];
            output_reads[output_count] = drain_reads[index];
          end
        end else begin
          input_count++;
          input_beats[input_count] = EMPTY_BLOCK_BEAT;
          output_count++;
          output_beats[output_count] = EMPTY_BLOCK_OUTPUT;
          output_base_bytes[output_count] = '0;
          output_reads[output_count] = 0;
        end
      end
    end
    index_packets("feature_drain");
    expected_blocks = 4 * DRAIN_GROUPS;
    expected_reads = DRAIN_GROUPS * reads;
    expected_errors = 0;
    expected_references = 1;
    max_cycles = cycle + 200000 + 4000 * DRAIN_GROUPS;
  endtask

  task automatic run_feature_drain();
    int first_packet;
    longint release_cycle;
    feature_drain_case();
    power_up();
    configure(case_init_state, case_quality_map);
    for (int group = 0; group < DRAIN_GROUPS; group++) begin
      first_packet = 1 + 4 * group;
      drive_packet_limit = first_packet + 4;
      ready_mode = READY_LOW;
      if (group == 0) begin
        start_stream(0, READY_LOW, 0);
      end
      while (packets_accepted <= first_packet + DRAIN_BLOCK_SLOT) begin
        @(negedge clk_core);
      end
      release_cycle = packet_accept_cycle[first_packet + DRAIN_BLOCK_SLOT] + DRAIN_FIRST_HOLD + group;
      while (cycle < release_cycle) begin
        @(negedge clk_core);
      end
      ready_mode = READY_HIGH;
      while (blocks_received < 4 * (group + 1)) begin
        @(negedge clk_core);
      end
    end
    wait_stream_done();
    finish_checks();
  endtask

  // Runs: register reset in mid-traffic
  task automatic run_reg_reset();
    int split;
    logic [31:0] value;
    longint reset_taken_cycle;
    load_case("small");
    power_up();
    configure(case_init_state, case_quality_map);
    split = middle_packet();
    drive_packet_limit = split;
    start_stream(0, READY_LOW, 0);
    wait_packets_accepted(split);
    wait_cycles(20);

    // Read data left waiting when the pin falls
    s_axil_araddr = ADDRESS_STATUS;
    s_axil_arvalid = 1'b1;
    do reg_cycle(); while (!ar_fire_sample);
    s_axil_arvalid = 1'b0;
    reg_cycle();
    reg_cycle();
    if (!rvalid_sample) begin
      error("no read data waiting before the register reset");
    end

    // Pin falls; the AXI4-Lite master resets with it
    after_reg_edge();
    rst_reg_n = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    register_protocol_check = 1'b0;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    repeat (3) begin
      do @(posedge clk_core); while (!reg_edge_ahead);
    end
    reset_taken_cycle = cycle;
    @(negedge clk_core);
    register_quiet_check = 1'b1;
    drive_packet_limit = ALL_PACKETS;
    repeat (12) reg_cycle();

    // Pin rises; a read and a write are offered at once, and the domain
    // stays in reset up to the fifth clk_reg edge
    after_reg_edge();
    rst_reg_n = 1'b1;
    writes_open = 0;
    reads_open = 0;
    register_protocol_check = 1'b1;
    fork
      begin
        repeat (5) begin
          do @(posedge clk_core); while (!reg_edge_ahead);
        end
        @(negedge clk_core);
        register_quiet_check = 1'b0;
      end
    join_none
    fork
      expect_register(ADDRESS_QUALITY_MAP0, 32'd0, "QUALITY_MAP0 after register reset");
      write_register(ADDRESS_CONTROL, {18'd0, case_init_state, 8'd0}, 4'hF);
    join
    expect_register(ADDRESS_CONTROL, {18'd0, case_init_state, 8'd0}, "CONTROL after register reset");
    expect_register(ADDRESS_QUALITY_MAP1, 32'd0, "QUALITY_MAP1 after register reset");
    expect_register(ADDRESS_ID, ID_VALUE, "ID after register reset");

    // Blocks taken before the reset leave with the configuration they started with
    while (blocks_received < blocks_accepted) begin
      @(negedge clk_core);
    end
    wait_cycles(40);
    reg_cycle();
    read_status(value);
    if (value != '0) begin
      error($sformatf("STATUS is 0x%08h while disabled and idle, expected 0", value));
    end
    for (int packet = 0; packet < packets_accepted; packet++) begin
      if (packet_accept_cycle[packet] > reset_taken_cycle + ACCEPT_GRACE_CYCLES) begin
        error($sformatf("packet %0d taken at cycle %0d, after the register reset at %0d and before CONTROL.enable",
                        packet, packet_accept_cycle[packet], reset_taken_cycle));
      end
    end
    $display("register reset taken at cycle %0d with %0d of %0d packets in", reset_taken_cycle, packets_accepted, packet_count);

    // Enabled again, the rest of the case follows
    configure(case_init_state, case_quality_map);
    wait_stream_done();
    finish_checks();
  endtask

  // Runs: both resets together in mid-traffic
  // Each trial resets the workload at another point, the pins falling at
  // the same instant, and releases them in another order: together, the
  // register pin first, then the core pin first. After both resets the
  // reference packet and the first four blocks, as many as there are lanes,
  // are offered from the core pin's release on, and nothing may be taken
  // before CONTROL.enable is written.
  localparam int BOTH_RESET_TRIALS = 3;
  localparam int RELEASE_TOGETHER = 0;
  localparam int RELEASE_REGISTER_FIRST = 1;
  localparam int RELEASE_CORE_FIRST = 2;
  localparam int HEAD_BLOCKS = 4;

  // The workload's reference packet and its first blocks
  task automatic workload_head_case();
    int blocks;
    load_case("workload");
    if (packet_is_block[0] || packet_count <= HEAD_BLOCKS || expected_errors != 0) begin
      fatal("the workload does not open with a reference packet and error-free blocks");
    end
    for (int packet = 1; packet <= HEAD_BLOCKS; packet++) begin
      if (!packet_is_block[packet]) begin
        fatal($sformatf("packet %0d of the workload is not a block", packet));
      end
    end
    input_count = packet_first_beat[HEAD_BLOCKS + 1] - 1;
    index_packets("workload_head");
    blocks = 0;
    output_count = 0;
    expected_reads = 0;
    while (blocks < HEAD_BLOCKS) begin
      output_count++;
      expected_reads += output_reads[output_count];
      blocks += int'(output_beats[output_count][288]);
    end
    expected_blocks = HEAD_BLOCKS;
    expected_references = 1;
    $display("workload head: %0d input beats, %0d blocks, %0d reads, %0d output beats",
             input_count, expected_blocks, expected_reads, output_count);
  endtask

  // Both pins fall; every master and slave resets with them
  // The pins fall just after a clk_reg edge, or one core edge later, and
  // only while s_axis_tready is high, so that its fall is seen.
  task automatic both_pins_fall(input bit late_phase);
    do begin
      after_reg_edge();
      if (late_phase) begin
        after_core_edge();
      end
    end while (!s_axis_tready);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    $display("both resets: pins fall at cycle %0d with %0d of %0d input beats taken and %0d blocks out",
             cycle, drive_next - 1, input_count, blocks_received);
    drive_enable = 1'b0;
    s_axis_tvalid = 1'b0;
    receive_ignore = 1'b1;
    stream_protocol_check = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    register_protocol_check = 1'b0;
    fork
      begin
        repeat (3) @(posedge clk_core);
        @(negedge clk_core);
        core_quiet_check = 1'b1;
      end
      begin
        repeat (3) begin
          do @(posedge clk_core); while (!reg_edge_ahead);
        end
        @(negedge clk_core);
        register_quiet_check = 1'b1;
      end
    join
  endtask

  // Core pin rises with the first packet offered at once
  task automatic core_pin_rises();
    rst_core_n = 1'b1;
    receive_ignore = 1'b0;
    stream_protocol_check = 1'b1;
    start_stream(0, READY_RANDOM, 70);
    repeat (5) @(posedge clk_core);
    @(negedge clk_core);
    core_quiet_check = 1'b0;
  endtask

  // Register pin rises with a read and a write offered at once
  // The write goes to ID, which is read-only, so that every read-write
  // register can still be read at its reset value.
  task automatic register_pin_rises();
    rst_reg_n = 1'b1;
    writes_open = 0;
    reads_open = 0;
    register_protocol_check = 1'b1;
    fork
      begin
        repeat (5) begin
          do @(posedge clk_core); while (!reg_edge_ahead);
        end
        @(negedge clk_core);
        register_quiet_check = 1'b0;
      end
    join_none
    fork
      expect_register(ADDRESS_CONTROL, 32'd0, "CONTROL after both resets");
      write_register(ADDRESS_ID, 32'hFFFF_FFFF, 4'hF);
    join
    expect_register(ADDRESS_QUALITY_MAP0, 32'd0, "QUALITY_MAP0 after both resets");
    expect_register(ADDRESS_QUALITY_MAP1, 32'd0, "QUALITY_MAP1 after both resets");
    expect_register(ADDRESS_ID, ID_VALUE, "ID after both resets");
    expect_register(ADDRESS_VERSION, VERSION_VALUE, "VERSION after both resets");
  endtask

  task automatic expect_counters_cleared(input string when);
    expect_register(ADDRESS_BLOCK_COUNT, 32'd0, {"BLOCK_COUNT ", when});
    expect_register(ADDRESS_READ_COUNT, 32'd0, {"READ_COUNT ", when});
    expect_register(ADDRESS_ERROR_COUNT, 32'd0, {"ERROR_COUNT ", when});
    expect_register(ADDRESS_REFERENCE_COUNT, 32'd0, {"REFERENCE_COUNT ", when});
  endtask

  task automatic run_both_resets();
    logic [31:0] status;
    longint enable_cycle;
    load_case("workload");
    power_up();
    configure(case_init_state, case_quality_map);
    for (int trial = 0; trial < BOTH_RESET_TRIALS; trial++) begin
      if (trial > 0) begin
        load_case("workload");
        restart_stream();
      end
      start_stream(20, READY_RANDOM, 70);

      // Blocks in the lanes, or the reference packet half written
      if (trial == RELEASE_CORE_FIRST) begin
        while (drive_next < packet_first_beat[1] / 2) begin
          @(negedge clk_core);
        end
      end else begin
        while (blocks_received < 2 + 3 * trial) begin
          @(negedge clk_core);
        end
      end

      // Write response and read data left waiting
      s_axil_awaddr = ADDRESS_CONTROL;
      s_axil_wdata = configured_control;
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      do reg_cycle(); while (!aw_fire_sample);
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_araddr = ADDRESS_STATUS;
      s_axil_arvalid = 1'b1;
      do reg_cycle(); while (!ar_fire_sample);
      s_axil_arvalid = 1'b0;
      reg_cycle();
      reg_cycle();
      if (!bvalid_sample || !rvalid_sample) begin
        error($sformatf("bvalid %b and rvalid %b before both resets, expected a response and read data waiting",
                        bvalid_sample, rvalid_sample));
      end

      both_pins_fall(trial == RELEASE_REGISTER_FIRST);
      workload_head_case();
      restart_stream();
      repeat (12) reg_cycle();

      case (trial)
        RELEASE_TOGETHER: begin
          after_reg_edge();
          fork
            core_pin_rises();
            register_pin_rises();
          join
        end
        RELEASE_REGISTER_FIRST: begin
          after_reg_edge();
          register_pin_rises();
          read_status(status);
          if ((status & (STATUS_CORE_RESET | STATUS_CORE_BUSY | STATUS_LANE_BUSY)) != STATUS_CORE_RESET) begin
            error($sformatf("STATUS is 0x%08h with the core still in reset", status));
          end
          expect_counters_cleared("with the core still in reset");
          after_core_edge();
          core_pin_rises();
        end
        default: begin
          after_core_edge();
          core_pin_rises();
          wait_cycles(40);
          after_reg_edge();
          register_pin_rises();
        end
      endcase

      // Idle and disabled once both resets end
      wait_cycles(16);
      reg_cycle();
      read_status(status);
      if (status != '0) begin
        error($sformatf("STATUS is 0x%08h after both resets, expected 0", status));
      end
      expect_counters_cleared("after both resets");

      // Enabled again, the head of the workload follows
      write_register(ADDRESS_CONTROL, {18'd0, case_init_state, 8'd0}, 4'hF);
      write_register(ADDRESS_QUALITY_MAP0, configured_quality0, 4'hF);
      write_register(ADDRESS_QUALITY_MAP1, configured_quality1, 4'hF);
      register_write(ADDRESS_CONTROL, configured_control, 4'hF, enable_cycle);
      wait_stream_done();
      if (packet_accept_cycle[0] <= enable_cycle) begin
        error($sformatf("packet 0 taken at cycle %0d, before CONTROL.enable was written at %0d",
                        packet_accept_cycle[0], enable_cycle));
      end
      finish_checks();
    end
  endtask

  // Runs: configuration written with blocks in flight
  task automatic run_config_change();
    int split;
    logic [31:0] status;
    load_case("small");
    power_up();
    configure(case_init_state, case_quality_map);
    split = middle_packet();
    for (int packet = split; packet < packet_count; packet++) begin
      if (packet_is_block[packet]) begin
        block_new_config[packet_block[packet]] = 1'b1;
      end
    end
    drive_packet_limit = split;
    start_stream(0, READY_LOW, 0);
    wait_packets_accepted(split);
    wait_cycles(20);

    configured_quality0 = flipped_quality_word(configured_quality0);
    configured_quality1 = flipped_quality_word(configured_quality1);
    write_register(ADDRESS_QUALITY_MAP0, configured_quality0, 4'hF);
    write_register(ADDRESS_QUALITY_MAP1, configured_quality1, 4'hF);
    expect_register(ADDRESS_QUALITY_MAP0, configured_quality0, "QUALITY_MAP0 written in flight");
    expect_register(ADDRESS_QUALITY_MAP1, configured_quality1, "QUALITY_MAP1 written in flight");
    $display("configuration changed with %0d of %0d packets in", packets_accepted, packet_count);
    read_status(status);
    if ((status & (STATUS_CONFIG_PENDING | STATUS_CORE_BUSY | STATUS_CORE_RESET)) != (STATUS_CONFIG_PENDING | STATUS_CORE_BUSY)) begin
      error($sformatf("STATUS is 0x%08h with a change pending, expected config_pending and core_busy", status));
    end

    // Later packets wait while earlier blocks cannot leave
    drive_packet_limit = ALL_PACKETS;
    wait_cycles(100);
    if (packets_accepted != split) begin
      error($sformatf("%0d packets taken while the configuration change was pending, expected %0d", packets_accepted, split));
    end
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    wait_stream_done();
    finish_checks();
  endtask

  // Runs: register map
  logic [31:0] model_control = '0;
  logic [31:0] model_quality0 = '0;
  logic [31:0] model_quality1 = '0;

  function automatic logic [31:0] strobed(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] value;
    value = old;
    for (int index = 0; index < 4; index++) begin
      if (strobe[index]) begin
        value[8 * index +: 8] = data[8 * index +: 8];
      end
    end
    return value;
  endfunction

  function automatic void model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    case ({address[11:2], 2'b00})
      ADDRESS_CONTROL: model_control = strobed(model_control, data, strobe) & CONTROL_MASK;
      ADDRESS_QUALITY_MAP0: model_quality0 = strobed(model_quality0, data, strobe) & QUALITY_MAP_MASK;
      ADDRESS_QUALITY_MAP1: model_quality1 = strobed(model_quality1, data, strobe) & QUALITY_MAP_MASK;
      default: ;
    endcase
  endfunction

  // Expected value of an address while idle
  function automatic logic [31:0] model_read(input logic [11:0] address);
    case ({address[11:2], 2'b00})
      ADDRESS_ID: return ID_VALUE;
      ADDRESS_VERSION: return VERSION_VALUE;
      ADDRESS_CONTROL: return model_control;
      ADDRESS_QUALITY_MAP0: return model_quality0;
      ADDRESS_QUALITY_MAP1: return model_quality1;
      ADDRESS_BLOCK_COUNT: return blocks_received == 0 ? 32'd0 : expected_blocks;
      ADDRESS_READ_COUNT: return blocks_received == 0 ? 32'd0 : expected_reads;
      ADDRESS_ERROR_COUNT: return blocks_received == 0 ? 32'd0 : expected_errors;
      ADDRESS_REFERENCE_COUNT: return blocks_received == 0 ? 32'd0 : expected_references;
      default: return 32'd0;
    endcase
  endfunction

  task automatic model_write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    write_register(address, data, strobe);
    model_write(address, data, strobe);
  endtask

  task automatic model_expect(input logic [11:0] address);
    expect_register(address, model_read(address), "register map");
  endtask

  task automatic model_expect_all();
    for (int address = 0; address < 12'h030; address += 4) begin
      if (address != ADDRESS_STATUS) begin
        model_expect(12'(address));
      end
    end
  endtask

  task automatic run_registers();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] status;
    longint write_cycle;
    longint read_cycle;
    int same_edge;
    load_case("small");
    power_up();

    // Reset values
    expect_register(ADDRESS_STATUS, 32'd0, "STATUS after power-up");
    model_expect_all();
    for (int address = 12'h030; address < 12'h040; address += 4) begin
      model_expect(12'(address));
    end
    model_expect(12'hFFC);

    // Read-write fields
    model_write_register(ADDRESS_CONTROL, 32'hFFFF_FFFF, 4'hF);
    model_write_register(ADDRESS_QUALITY_MAP0, 32'hFFFF_FFFF, 4'hF);
    model_write_register(ADDRESS_QUALITY_MAP1, 32'hFFFF_FFFF, 4'hF);
    model_expect_all();
    model_write_register(ADDRESS_QUALITY_MAP0, 32'h0102_0304, 4'hF);
    model_write_register(ADDRESS_QUALITY_MAP1, 32'h2A15_3F00, 4'hF);
    model_expect_all();

    // Write strobes
    for (int strobe = 0; strobe < 16; strobe++) begin
      model_write_register(ADDRESS_QUALITY_MAP0, $urandom(), 4'(strobe));
      model_expect(ADDRESS_QUALITY_MAP0);
    end
    for (int strobe = 0; strobe < 16; strobe += 3) begin
      model_write_register(ADDRESS_QUALITY_MAP1, $urandom(), 4'(strobe));
      model_write_register(ADDRESS_CONTROL, $urandom(), 4'(strobe));
      model_expect(ADDRESS_QUALITY_MAP1);
      model_expect(ADDRESS_CONTROL);
    end

    // Every address bit decoded, low two ignored
    model_write_register(ADDRESS_CONTROL, 32'h0000_2A01, 4'hF);
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      model_expect(ADDRESS_CONTROL ^ (12'd1 << bit_index));
      model_expect(ADDRESS_QUALITY_MAP0 ^ (12'd1 << bit_index));
      model_expect(ADDRESS_QUALITY_MAP1 ^ (12'd1 << bit_index));
    end
    model_write_register(12'h00B, 32'h0000_1500, 4'h2);
    model_expect(12'h00A);
    model_write_register(12'h011, 32'h0000_0033, 4'h1);
    model_expect(12'h013);

    // Unmapped writes change nothing
    for (int bit_index = 4; bit_index < 12; bit_index++) begin
      model_write_register(ADDRESS_CONTROL ^ (12'd1 << bit_index), 32'hFFFF_FFFF, 4'hF);
      model_write_register(ADDRESS_QUALITY_MAP1 ^ (12'd1 << bit_index), 32'hFFFF_FFFF, 4'hF);
    end
    model_expect_all();

    // A read and a write of one address on the same clk_reg edge
    same_edge = 0;
    for (int offset = -2; offset <= 2; offset++) begin
      old_value = model_quality1;
      new_value = (old_value ^ 32'h2A2A_2A2A ^ 32'($urandom_range(1, 63))) & QUALITY_MAP_MASK;
      fork
        begin
          repeat (offset > 0 ? offset : 0) reg_cycle();
          register_write(ADDRESS_QUALITY_MAP1, new_value, 4'hF, write_cycle);
        end
        begin
          repeat (offset < 0 ? -offset : 0) reg_cycle();
          register_read(ADDRESS_QUALITY_MAP1, value, read_cycle);
        end
      join
      model_write(ADDRESS_QUALITY_MAP1, new_value, 4'hF);
      same_edge += int'(read_cycle == write_cycle);
      if (value !== (read_cycle <= write_cycle ? old_value : new_value)) begin
        error($sformatf("QUALITY_MAP1 read at cycle %0d and written at %0d reads 0x%08h, old 0x%08h, new 0x%08h",
                        read_cycle, write_cycle, value, old_value, new_value));
      end
      model_expect(ADDRESS_QUALITY_MAP1);
    end
    if (same_edge == 0) begin
      error("no read and write of one address were taken on the same clk_reg edge");
    end

    // A second write waits while the first one's response is held
    s_axil_awaddr = ADDRESS_QUALITY_MAP0;
    s_axil_wdata = 32'h0B0A_0908;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do reg_cycle(); while (!aw_fire_sample);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    model_write(ADDRESS_QUALITY_MAP0, 32'h0B0A_0908, 4'hF);
    do reg_cycle(); while (!bvalid_sample);
    s_axil_awaddr = ADDRESS_QUALITY_MAP1;
    s_axil_wdata = 32'h1F1E_1D1C;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    repeat (6) begin
      reg_cycle();
      if (aw_fire_sample || w_fire_sample) begin
        error("a write was taken while a write response was waiting");
      end
    end
    s_axil_bready = 1'b1;
    reg_cycle();
    if (!b_fire_sample) begin
      error("the waiting write response did not complete");
    end
    s_axil_bready = 1'b0;
    do reg_cycle(); while (!aw_fire_sample);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    model_write(ADDRESS_QUALITY_MAP1, 32'h1F1E_1D1C, 4'hF);
    s_axil_bready = 1'b1;
    do reg_cycle(); while (!b_fire_sample);
    s_axil_bready = 1'b0;

    // A second read waits while the first one's data is held
    s_axil_araddr = ADDRESS_QUALITY_MAP0;
    s_axil_arvalid = 1'b1;
    do reg_cycle(); while (!ar_fire_sample);
    s_axil_arvalid = 1'b0;
    do reg_cycle(); while (!rvalid_sample);
    s_axil_araddr = ADDRESS_QUALITY_MAP1;
    s_axil_arvalid = 1'b1;
    repeat (6) begin
      reg_cycle();
      if (ar_fire_sample) begin
        error("a read was taken while read data was waiting");
      end
    end
    s_axil_rready = 1'b1;
    reg_cycle();
    if (!r_fire_sample || rdata_sample !== model_quality0) begin
      error($sformatf("held read of QUALITY_MAP0 gave 0x%08h, expected 0x%08h", rdata_sample, model_quality0));
    end
    s_axil_rready = 1'b0;
    do reg_cycle(); while (!ar_fire_sample);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    do reg_cycle(); while (!r_fire_sample);
    if (rdata_sample !== model_quality1) begin
      error($sformatf("second read of QUALITY_MAP1 gave 0x%08h, expected 0x%08h", rdata_sample, model_quality1));
    end
    s_axil_rready = 1'b0;
    model_expect_all();

    // Idle status with the block enabled
    model_write_register(ADDRESS_CONTROL, 32'h0000_0001, 4'hF);
    wait_cycles(16);
    reg_cycle();
    expect_register(ADDRESS_STATUS, 32'd0, "STATUS while enabled and idle");

    // Nothing is taken while disabled
    write_register(ADDRESS_CONTROL, {18'd0, case_init_state, 8'd0}, 4'hF);
    drive_beat_limit = packet_first_beat[block_packet(0)] - 1;
    start_stream(10, READY_RANDOM, 80);
    wait_cycles(100);
    if (packets_accepted != 0) begin
      error("a packet was taken with CONTROL.enable at 0");
    end

    // A stream, then the read-only registers keep their values
    configure(case_init_state, case_quality_map);
    model_control = configured_control;
    model_quality0 = configured_quality0;
    model_quality1 = configured_quality1;
    hold_last_beats();
    wait_stream_done();
    wait_cycles(64);
    reg_cycle();
    for (int address = 0; address < 12'h030; address += 4) begin
      if (address != ADDRESS_CONTROL && address != ADDRESS_QUALITY_MAP0 && address != ADDRESS_QUALITY_MAP1) begin
        write_register(12'(address), 32'hFFFF_FFFF, 4'hF);
        write_register(12'(address), 32'h0000_0000, 4'hF);
      end
    end
    model_expect_all();
    read_status(status);
    if (status != '0) begin
      error($sformatf("STATUS is 0x%08h after writes to it, expected 0", status));
    end
    finish_checks();
  endtask

  // Core reset pulses that span no clock edge
  // The pin falls 100 ps after a core edge and rises 800 ps after it, so no
  // edge samples it low and only the synchronizer's clear sees the pulse. The
  // case holds a window, a block of four reads that the pulse cuts, a clean
  // block of two reads, then a reference packet of eight words and a block
  // over it, whose output is written for QUALITY_MAP0 changed.
  localparam realtime PULSE_FALL_NS = 0.1;
  localparam realtime PULSE_RISE_NS = 0.8;
  localparam int PULSE_TRAFFIC_DELAY = 12;
  localparam int PULSE_TRAFFIC_LIMIT = 1500;
  localparam int PULSE_COUNTER_DELAY = 8;
  localparam int PULSE_WINDOW_PACKET = 0;
  localparam int PULSE_CUT_PACKET = 1;
  localparam int PULSE_CLEAN_PACKET = 2;
  localparam int PULSE_LATER_PACKET = 3;
  localparam int PULSE_BLOCKS = 3;

  // Pulse positions, in core edges after the cut block's header is taken
  // A pulse leaks most often near the first beat of a read, so the early
  // sweep takes every fourth edge there and every 64th elsewhere. The late
  // sweep takes every edge from sixteen before the block's last beat to one
  // after it, where the walk presents the block's end.
  localparam int PULSE_COARSE_STEP = 64;
  localparam int PULSE_READ_STEP = 4;
  localparam int PULSE_READ_SPAN = 12;
  localparam int PULSE_END_LEAD = 16;
  localparam int PULSE_END_TAIL = 1;

  int pulse_first_output [0:PULSE_BLOCKS - 1];
  int pulse_last_output [0:PULSE_BLOCKS - 1];
  int pulse_block_reads [0:PULSE_BLOCKS - 1];
  longint pulse_beat_offset [0:255];
  int pulse_read_first [0:15];
  int pulse_read_last [0:15];
  int pulse_cut_reads = 0;
  int pulse_positions [$];

  task automatic pulse_case();
    int block;
    int reads_ended;
    restart_stream();
    load_case("reset_pulse");
    if (packet_count != 5 || packet_is_block[PULSE_WINDOW_PACKET] || !packet_is_block[PULSE_CUT_PACKET]
        || !packet_is_block[PULSE_CLEAN_PACKET] || packet_is_block[PULSE_LATER_PACKET] || !packet_is_block[4]
        || expected_errors != 0) begin
      fatal("the reset_pulse case does not hold a window, two blocks, a reference packet and a block");
    end

    // Output beats and reads of each block
    block = 0;
    pulse_first_output[0] = 1;
    pulse_cut_reads = 0;
    pulse_read_first[0] = 1;
    for (int beat = 1; beat <= output_count; beat++) begin
      if (block == 0 && output_reads[beat] > 0) begin
        for (int read = 0; read < output_reads[beat]; read++) begin
          pulse_read_last[pulse_cut_reads] = beat;
          pulse_cut_reads++;
          pulse_read_first[pulse_cut_reads] = beat;
        end
      end
      if (output_beats[beat][288]) begin
        pulse_last_output[block] = beat;
        block++;
        if (block < PULSE_BLOCKS) begin
          pulse_first_output[block] = beat + 1;
        end
      end
    end
    for (int index = 0; index < PULSE_BLOCKS; index++) begin
      reads_ended = 0;
      for (int beat = pulse_first_output[index]; beat <= pulse_last_output[index]; beat++) begin
        reads_ended += output_reads[beat];
      end
      pulse_block_reads[index] = reads_ended;
    end
    if (block != PULSE_BLOCKS || pulse_cut_reads != 4 || pulse_last_output[0] > 255) begin
      fatal($sformatf("the reset_pulse case gives %0d blocks and %0d reads in its first block", block, pulse_cut_reads));
    end
  endtask

  // The cut block once without a reset, for the cycles of its beats
  task automatic pulse_calibrate();
    longint header_cycle;
    pulse_case();
    configure(case_init_state, case_quality_map);
    restart_stream();
    drive_packet_limit = PULSE_CLEAN_PACKET;
    start_stream(0, READY_HIGH, 100);
    wait_output_beat(pulse_last_output[0], "the cut block without a reset");
    header_cycle = packet_accept_cycle[PULSE_CUT_PACKET];
    for (int beat = 1; beat <= pulse_last_output[0]; beat++) begin
      pulse_beat_offset[beat] = output_cycle[beat] - header_cycle;
    end
    $display("reset pulse: the cut block's beats leave %0d to %0d edges after its header, its reads end at %0d, %0d, %0d and %0d",
             pulse_beat_offset[1], pulse_beat_offset[pulse_last_output[0]],
             pulse_beat_offset[pulse_read_last[0]], pulse_beat_offset[pulse_read_last[1]],
             pulse_beat_offset[pulse_read_last[2]], pulse_beat_offset[pulse_read_last[3]]);
    wait_cycles(PULSE_COUNTER_DELAY);
  endtask

  task automatic wait_output_beat(input int beat, input string what);
    longint start;
    start = cycle;
    while (receive_next <= beat) begin
      @(negedge clk_core);
      if (cycle - start > PULSE_TRAFFIC_LIMIT) begin
        pulse_give_up(what);
      end
    end
  endtask

  // A core that stays busy takes nothing more, so the run ends here
  task automatic pulse_give_up(input string what);
    logic [31:0] status;
    read_status(status);
    error($sformatf("%s: not out within %0d cycles, %0d input beats of %0d taken, STATUS 0x%08h",
                    what, PULSE_TRAFFIC_LIMIT, drive_next - 1, input_count, status));
    finish_run();
  endtask

  function automatic void pulse_positions_early();
    int last_end;
    int first_beat;
    bit wanted;
    pulse_positions.delete();
    last_end = int'(pulse_beat_offset[pulse_last_output[0]]) - PULSE_END_LEAD;
    for (int position = 1; position < last_end; position++) begin
      wanted = (position % PULSE_COARSE_STEP) == 1;
      for (int read = 0; read < pulse_cut_reads - 1; read++) begin
        first_beat = int'(pulse_beat_offset[pulse_read_first[read]]);
        if (position >= first_beat - PULSE_READ_SPAN && position <= first_beat + PULSE_READ_SPAN
            && (position - first_beat + PULSE_READ_SPAN) % PULSE_READ_STEP == 0) begin
          wanted = 1;
        end
      end
      if (wanted) begin
        pulse_positions.push_back(position);
      end
    end
  endfunction

  function automatic void pulse_positions_end();
    int last;
    pulse_positions.delete();
    last = int'(pulse_beat_offset[pulse_last_output[0]]);
    for (int position = last - PULSE_END_LEAD; position <= last + PULSE_END_TAIL; position++) begin
      pulse_positions.push_back(position);
    end
  endfunction

  // One trial: the cut block, the pulse, and the traffic after it
  // Beats on the first two edges after the pin falls are the cut block's own.
  // A handshake on the third, where the top takes its reset, is discarded,
  // and from the fourth on only the later traffic may leave.
  task automatic pulse_trial(input int position, input bit later_traffic);
    longint header_cycle;
    longint start;
    int cut_beats;
    int block;
    int errors_before;
    logic [31:0] status;
    errors_before = errors;
    restart_stream();
    receive_next = pulse_first_output[0];
    receive_ignore = 1'b0;
    drive_next = packet_first_beat[PULSE_CUT_PACKET];
    drive_packet_limit = PULSE_CUT_PACKET + 1;
    packet_accept_cycle[PULSE_CUT_PACKET] = -1;
    start_stream(0, READY_HIGH, 100);
    start = cycle;
    while (packet_accept_cycle[PULSE_CUT_PACKET] < 0) begin
      @(negedge clk_core);
      if (cycle - start > PULSE_TRAFFIC_LIMIT) begin
        pulse_give_up($sformatf("the cut block of the trial at %0d", position));
      end
    end
    header_cycle = packet_accept_cycle[PULSE_CUT_PACKET];
    while (cycle < header_cycle + position) begin
      @(negedge clk_core);
    end

    @(posedge clk_core);
    fork
      begin
        #(PULSE_FALL_NS);
        rst_core_n = 1'b0;
        drive_enable = 1'b0;
        s_axis_tvalid = 1'b0;
        #(PULSE_RISE_NS - PULSE_FALL_NS);
        rst_core_n = 1'b1;
      end
    join_none
    cut_beats = receive_next - pulse_first_output[0];
    repeat (3) @(negedge clk_core);
    receive_ignore = 1'b1;
    @(negedge clk_core);
    block = later_traffic ? 2 : 1;
    receive_next = pulse_first_output[block];
    receive_ignore = 1'b0;
    repeat (PULSE_TRAFFIC_DELAY - 4) @(negedge clk_core);

    if (later_traffic) begin
      write_register(ADDRESS_QUALITY_MAP0, quality_word(case_later_quality_map, 0), 4'hF);
      drive_next = packet_first_beat[PULSE_LATER_PACKET];
      drive_packet_limit = ALL_PACKETS;
    end else begin
      drive_next = packet_first_beat[PULSE_CLEAN_PACKET];
      drive_packet_limit = PULSE_CLEAN_PACKET + 1;
    end
    drive_enable = 1'b1;
    wait_output_beat(pulse_last_output[block],
                     $sformatf("traffic after the pulse at %0d (%0d beats of the cut block out before it)", position, cut_beats));

    // Counters and status once the traffic has left
    wait_cycles(PULSE_COUNTER_DELAY);
    reg_cycle();
    expect_register(ADDRESS_BLOCK_COUNT, 32'd1, $sformatf("BLOCK_COUNT after the pulse at %0d", position));
    expect_register(ADDRESS_READ_COUNT, 32'(pulse_block_reads[block]), $sformatf("READ_COUNT after the pulse at %0d", position));
    if (later_traffic) begin
      expect_register(ADDRESS_REFERENCE_COUNT, 32'd1, $sformatf("REFERENCE_COUNT after the pulse at %0d", position));
    end
    read_status(status);
    if (status != '0) begin
      error($sformatf("STATUS is 0x%08h once the traffic after the pulse at %0d has left, expected 0", status, position));
    end
    if (later_traffic) begin
      write_register(ADDRESS_QUALITY_MAP0, configured_quality0, 4'hF);
    end
    if (errors > errors_before) begin
      $display("reset pulse at %0d edges after the header, with %0d beats of the cut block out before it: %0d errors",
               position, cut_beats, errors - errors_before);
    end
  endtask

  task automatic pulse_sweep(input bit later_traffic);
    longint start;
    if (period_ns <= PULSE_RISE_NS) begin
      fatal($sformatf("a %0.3f ns clock period is too short for a pulse between two edges", period_ns));
    end
    start = cycle;
    pulse_calibrate();
    if (later_traffic) begin
      pulse_positions_end();
    end else begin
      pulse_positions_early();
    end
    foreach (pulse_positions[index]) begin
      pulse_trial(pulse_positions[index], later_traffic);
    end
    $display("reset pulse: %0d trials from %0d to %0d edges after the header, %0d cycles",
             pulse_positions.size(), pulse_positions[0], pulse_positions[pulse_positions.size() - 1], cycle - start);
  endtask

  // Walk rate through the top
  // Blocks of at most 64 feature words and at most EDITS_PER_BEAT edits a
  // beat are sent in groups of four, one for each lane, with m_axis_tready
  // low until every lane has decoded its block, so that the walk is fed from
  // full feature buffers. Each block should then take its bound, the larger
  // of the walk's need and its beat count on m_axis, plus the allowance.
  // The allowance covers the fill and drain of the pipeline.
  localparam int RATE_ALLOWANCE_CYCLES = 4;
  localparam int RATE_DECODE_MARGIN = 32;
  localparam int RATE_MAX_BLOCKS = 8;

  logic [35:0] rate_record [0:RATE_MAX_BLOCKS];

  task automatic walk_rate_sequence();
    logic [31:0] blocks_before;
    logic [31:0] reads_before;
    logic [31:0] errors_before;
    logic [31:0] references_before;
    int first_output [0:RATE_MAX_BLOCKS - 1];
    int last_output [0:RATE_MAX_BLOCKS - 1];
    int block;
    int last_block;
    int need;
    int beats;
    int bound;
    longint taken;
    longint decoded;
    int gap;
    blocks_before = expected_blocks;
    reads_before = expected_reads;
    errors_before = expected_errors;
    references_before = expected_references;
    restart_stream();
    load_case("walk_rate");
    if (!file_exists("tests/cases/top_walk_rate_blocks.memh")) begin
      fatal("case walk_rate is incomplete");
    end
    $readmemh("tests/cases/top_walk_rate_blocks.memh", rate_record);
    if (int'(rate_record[0]) != case_blocks || case_blocks > RATE_MAX_BLOCKS) begin
      fatal($sformatf("case walk_rate has %0d block records for %0d blocks", int'(rate_record[0]), case_blocks));
    end
    expected_blocks += blocks_before;
    expected_reads += reads_before;
    expected_errors += errors_before;
    expected_references += references_before;

    block = 0;
    for (int beat = 1; beat <= output_count; beat++) begin
      if (beat == 1 || output_beats[beat - 1][288]) begin
        first_output[block] = beat;
      end
      if (output_beats[beat][288]) begin
        last_output[block] = beat;
        block++;
      end
    end

    configure(case_init_state, case_quality_map);
    restart_stream();
    for (int first_block = 0; first_block < case_blocks; first_block += 4) begin
      last_block = first_block + 4 < case_blocks ? first_block + 4 : case_blocks;
      drive_packet_limit = block_packet(last_block);
      start_stream(0, READY_LOW, 0);
      wait_packets_accepted(drive_packet_limit);
      decoded = 0;
      for (int index = first_block; index < last_block; index++) begin
        longint done;
        done = packet_accept_cycle[block_packet(index)] + longint'(rate_record[index + 1][19:0]) + RATE_DECODE_MARGIN;
        decoded = done > decoded ? done : decoded;
      end
      while (cycle < decoded) begin
        @(negedge clk_core);
      end
      ready_mode = READY_HIGH;
      while (blocks_received < last_block) begin
        @(negedge clk_core);
      end
    end

    gap = 0;
    for (int index = 0; index < case_blocks; index++) begin
      need = int'(rate_record[index + 1][35:20]);
      beats = last_output[index] - first_output[index] + 1;
      bound = need > beats ? need : beats;
      taken = output_cycle[last_output[index]] - output_cycle[first_output[index]] + 1;
      $display("walk rate: block %0d taken %0d cycles, need %0d, beats %0d", index, taken, need, beats);
      if (taken - bound - RATE_ALLOWANCE_CYCLES > gap) begin
        gap = int'(taken - bound - RATE_ALLOWANCE_CYCLES);
      end
    end
    $display("FIGURE top_walk_gap_cycles %0d", gap);
    if (gap > 0) begin
      error($sformatf("a walk-bound block took %0d cycles more than its bound and the allowance of %0d",
                      gap, RATE_ALLOWANCE_CYCLES));
    end
  endtask

  // Run selection
  initial begin
    string test;
    for (int block = 0; block < MAX_PACKETS; block++) begin
      block_new_config[block] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test)) begin
      fatal("no +test given");
    end
    case (test)
      "workload": run_workload();
      "above_bound": run_above_bound();
      "reference": run_stream("reference", 10, 50);
      "malformed": run_malformed();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "short_reset": run_short_reset();
      "feature_drain": run_feature_drain();
      "reg_reset": run_reg_reset();
      "both_resets": run_both_resets();
      "registers": run_registers();
      "config_change": run_config_change();
      default: fatal({"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
