// Output packer. Each read leaves on m_axis as its 8-byte header and then one
// byte a base, back to back across 256-bit beats. A step shifts one piece (a
// first beat's header and bases, or a later beat's bases) to the end of the
// pending bytes, and a full beat leaves from their front in the same cycle.
// The last 32 pending bytes wait until the next piece shows whether they end
// the block.
module ard_packer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [255:0] beat_data,
  input  logic [5:0]   beat_count,
  input  logic         beat_first,
  input  logic [63:0]  beat_header,
  input  logic         beat_last,
  input  logic         beat_block_end,

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,

  output logic         block_end_seen,
  output logic         block_sent,
  output logic [2:0]   reads_sent,
  output logic         idle
);

  // The walk may send L + 2 = 4 more beats after the occupancy that kept ready
  // high (ready latency L = 2). Ready stays high up to four, so that the walk
  // never waits on a drained buffer, and four more fit.
  localparam int BUFFER_DEPTH = 8;
  localparam int READY_LEVEL = 4;
  localparam int COUNT_WIDTH = $clog2(BUFFER_DEPTH + 1);

  // A read header is 0 below bit 28, so only bits [63:28] are kept
  localparam int HEADER_KEPT = 36;
  localparam int ENTRY_WIDTH = 3 + 6 + HEADER_KEPT + 256;

  // Walk link, on the free clock
  logic                   input_valid;
  logic [255:0]           input_data;
  logic [5:0]             input_count;
  logic                   input_first;
  logic [HEADER_KEPT-1:0] input_header;
  logic                   input_last;
  logic                   input_block_end;
  logic [255:0]           input_mask;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_data <= '0;
      input_count <= '0;
      input_first <= 1'b0;
      input_header <= '0;
      input_last <= 1'b0;
      input_block_end <= 1'b0;
    end else begin
      input_valid <= beat_valid;
      input_data <= beat_data;
      input_count <= beat_count;
      input_first <= beat_first;
      input_header <= beat_header[63:64-HEADER_KEPT];
      input_last <= beat_last;
      input_block_end <= beat_block_end;
    end
  end

  // Bytes past the count are cleared, so that null bytes of a last beat are 0
  for (genvar index = 0; index < 32; index++) begin : g_mask
    assign input_mask[8*index +: 8] = {8{input_count > 6'(index)}};
  end

  assign block_end_seen = input_valid & input_block_end;

  // Clock gate, open while a beat is anywhere in the packer
  logic       packer_clock;
  logic       clock_enable;
  logic       skid_valid;
  logic [COUNT_WIDTH-1:0] buffer_count;
  logic       draining;

  assign clock_enable = !reset_n | input_valid | (buffer_count != '0) | draining | m_axis_tvalid | skid_valid;
  assign idle = !clock_enable;

  ard_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (packer_clock)
  );

  // Beat buffer
  logic [ENTRY_WIDTH-1:0] entry;
  logic                   entry_valid;
  logic                   entry_block_end;
  logic                   entry_last;
  logic                   entry_first;
  logic [5:0]             entry_count;
  logic [HEADER_KEPT-1:0] entry_header;
  logic [255:0]           entry_data;
  logic                   pop;
  logic [COUNT_WIDTH-1:0] occupancy;

  ard_fifo #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (BUFFER_DEPTH)
  ) u_buffer (
    .clk       (packer_clock),
    .reset_n   (reset_n),
    .push      (input_valid),
    .push_data ({input_block_end, input_last, input_first, input_count, input_header, input_data & input_mask}),
    .pop       (pop),
    .head_data (entry),
    .count     (buffer_count)
  );

  assign entry_valid = buffer_count != '0;
  assign {entry_block_end, entry_last, entry_first, entry_count, entry_header, entry_data} = entry;
  assign occupancy = buffer_count + COUNT_WIDTH'(input_valid) - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_ready <= 1'b0;
    end else begin
      beat_ready <= occupancy <= COUNT_WIDTH'(READY_LEVEL);
    end
  end

  // Piece of this step: a first beat brings its read header ahead of its bases
  logic [319:0] piece;
  logic [5:0]   piece_bytes;

  assign piece = entry_first ? {entry_data, entry_header, (64-HEADER_KEPT)'(0)} : {64'h0, entry_data};
  assign piece_bytes = entry_first ? entry_count + 6'd8 : entry_count;

  // Pending bytes from byte 0, at most 72, and the read ends in each of their
  // three beats. Bytes past the fill are 0, so a piece is merged with an OR.
  logic [575:0] pending;
  logic [6:0]   fill;
  logic [8:0]   pending_reads;
  logic [8:0]   moved_reads;
  logic         slice_ready;
  logic         hold;
  logic         last;
  logic         shift_down;
  logic         emit;
  logic         append;
  logic         step;
  logic [6:0]   base_fill;
  logic [575:0] base;
  logic [575:0] shifted;
  logic [6:0]   end_byte;
  logic [1:0]   end_beat;

  assign slice_ready = !skid_valid;
  assign hold = fill <= 7'd32;
  assign draining = !hold;
  assign last = hold & entry_valid & entry_block_end;
  assign shift_down = slice_ready & !hold;
  assign emit = shift_down | slice_ready & last;
  assign base_fill = shift_down ? fill - 7'd32 : fill;
  assign base = shift_down ? {256'h0, pending[575:256]} : pending;
  assign moved_reads = shift_down ? {3'd0, pending_reads[8:3]} : pending_reads;
  assign append = entry_valid & !entry_block_end & (base_fill <= 7'd32);
  assign step = append | last & emit;
  assign pop = step;
  // The shift is at most 32 bytes, so its last stage moves exactly 32
  logic [575:0] shift_stage [7];

  assign shift_stage[0] = {256'h0, piece};
  for (genvar stage = 0; stage < 6; stage++) begin : g_shift
    assign shift_stage[stage+1] = base_fill[stage] ? shift_stage[stage] << (8 << stage) : shift_stage[stage];
  end
  assign shifted = shift_stage[6];
  assign end_byte = base_fill + 7'(piece_bytes) - 7'd1;
  assign end_beat = end_byte[6:5];

  always_ff @(posedge packer_clock) begin
    if (!reset_n || last && emit) begin
      pending <= '0;
      fill <= '0;
      pending_reads <= '0;
    end else begin
      pending <= append ? base | shifted : base;
      fill <= append ? base_fill + 7'(piece_bytes) : base_fill;
      for (int beat = 0; beat < 3; beat++) begin
        pending_reads[3*beat +: 3] <= moved_reads[3*beat +: 3] + 3'(append && entry_last && end_beat == 2'(beat));
      end
    end
  end

  // Step and its output beat
  logic         push;
  logic [255:0] out_data;
  logic [31:0]  out_keep;
  logic [2:0]   word_reads;

  for (genvar index = 0; index < 32; index++) begin : g_keep
    assign out_keep[index] = !last | 7'(index) < fill;
  end

  assign push = emit;
  assign out_data = pending[255:0];
  assign word_reads = pending_reads[2:0];

  // Output slice; m_axis_tready drives its enables
  logic         out_load;
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic         skid_last;
  logic [2:0]   skid_reads;
  logic [2:0]   m_axis_reads;

  assign out_load = !m_axis_tvalid | m_axis_tready;

  always_ff @(posedge packer_clock) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tkeep <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_reads <= '0;
    end else if (out_load) begin
      m_axis_tvalid <= skid_valid | push;
      m_axis_tdata <= skid_valid ? skid_data : out_data;
      m_axis_tkeep <= skid_valid ? skid_keep : out_keep;
      m_axis_tlast <= skid_valid ? skid_last : last;
      m_axis_reads <= skid_valid ? skid_reads : word_reads;
    end
  end

  always_ff @(posedge packer_clock) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
    end else if (out_load) begin
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // The skid register follows the slice's input while it is empty, so that of
  // its flops only skid_valid waits for m_axis_tready, which arrives late.
  always_ff @(posedge packer_clock) begin
    if (!reset_n) begin
      skid_data <= '0;
      skid_keep <= '0;
      skid_last <= 1'b0;
      skid_reads <= '0;
    end else if (!skid_valid) begin
      skid_data <= out_data;
      skid_keep <= out_keep;
      skid_last <= last;
      skid_reads <= word_reads;
    end
  end

  // Sent beats, counted a cycle late on the free clock
  logic       sent_ready;
  logic       sent_valid;
  logic       sent_last;
  logic [2:0] sent_reads;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sent_ready <= 1'b0;
      sent_valid <= 1'b0;
      sent_last <= 1'b0;
      sent_reads <= '0;
    end else begin
      sent_ready <= m_axis_tready;
      sent_valid <= m_axis_tvalid;
      sent_last <= m_axis_tlast;
      sent_reads <= m_axis_reads;
    end
  end

  assign block_sent = sent_ready & sent_valid & sent_last;
  assign reads_sent = (sent_ready & sent_valid) ? sent_reads : 3'd0;

endmodule
