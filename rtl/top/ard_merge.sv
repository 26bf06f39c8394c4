// Feature merge. Each lane's feature words are registered and buffered, and
// blocks are taken in stream order, block k from lane k mod 4 up to its
// end-of-block word. The words of one beat are grouped into one transfer on
// the walk's wide feat_ port. The transfer is formed beside the walk link
// register, so an edit that closes it is taken in the same cycle and opens the
// next, and the merge takes one word a cycle.
module ard_merge #(
  parameter int EDITS_PER_BEAT = 4
) (
  input  logic                             clk,
  input  logic                             reset_n,

  input  logic [3:0]                       lane_feat_valid,
  output logic [3:0]                       lane_feat_ready,
  input  logic [255:0]                     lane_feat_data,

  output logic                             walk_feat_valid,
  input  logic                             walk_feat_ready,
  output logic [64*(EDITS_PER_BEAT+1)-1:0] walk_feat_data,
  output logic [EDITS_PER_BEAT:0]          walk_feat_slot_valid,
  output logic                             walk_feat_beat_end
);

  localparam int SLOTS = EDITS_PER_BEAT + 1;
  localparam int EDIT_COUNT_WIDTH = $clog2(EDITS_PER_BEAT + 1);

  // Every kind of feature word is 0 below bit 28, so only bits [63:28] are kept
  localparam int KEPT = 36;

  // A lane may send L + 2 = 5 more words after the occupancy that kept ready
  // high (ready latency L = 3). Ready stays high up to five, so that the lane
  // never waits on a drained buffer, and five more fit.
  localparam int BUFFER_DEPTH = 10;
  localparam int READY_LEVEL = 5;
  localparam int COUNT_WIDTH = $clog2(BUFFER_DEPTH + 1);

  // Lane inputs and buffers
  logic [3:0]      input_valid;
  logic [KEPT-1:0] input_data [4];
  logic [KEPT-1:0] buffer_head [4];
  logic [COUNT_WIDTH-1:0] buffer_count [4];
  logic [3:0]      buffer_pop;

  for (genvar lane_index = 0; lane_index < 4; lane_index++) begin : g_lane
    logic [COUNT_WIDTH-1:0] occupancy;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        input_valid[lane_index] <= 1'b0;
        input_data[lane_index] <= '0;
      end else begin
        input_valid[lane_index] <= lane_feat_valid[lane_index];
        input_data[lane_index] <= lane_feat_data[64*lane_index+64-KEPT +: KEPT];
      end
    end

    ard_fifo #(
      .WIDTH (KEPT),
      .DEPTH (BUFFER_DEPTH)
    ) u_buffer (
      .clk       (clk),
      .reset_n   (reset_n),
      .push      (input_valid[lane_index]),
      .push_data (input_data[lane_index]),
      .pop       (buffer_pop[lane_index]),
      .head_data (buffer_head[lane_index]),
      .count     (buffer_count[lane_index])
    );

    assign occupancy = buffer_count[lane_index] + COUNT_WIDTH'(input_valid[lane_index]) - COUNT_WIDTH'(buffer_pop[lane_index]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        lane_feat_ready[lane_index] <= 1'b0;
      end else begin
        lane_feat_ready[lane_index] <= occupancy <= COUNT_WIDTH'(READY_LEVEL);
      end
    end
  end

  // Head word of the current lane
  logic [1:0]      lane;
  logic            head_valid;
  logic [KEPT-1:0] head;
  logic [63:0]     head_word;
  logic            head_load;
  logic            consume;
  logic            is_edit;
  logic            is_header;
  logic            is_end;

  assign head_load = (buffer_count[lane] != '0) & (!head_valid | (consume & !is_end));
  assign buffer_pop = head_load ? 4'b0001 << lane : 4'b0000;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (consume) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
    end else if (head_load) begin
      head <= buffer_head[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane <= 2'd0;
    end else if (consume && is_end) begin
      lane <= lane + 2'd1;
    end
  end

  // Kind 01 is a read header, 11 an end of block, and 10 an edit
  assign head_word = {head, (64-KEPT)'(0)};
  assign is_edit = !head_word[62];
  assign is_header = head_word[62] & !head_word[63];
  assign is_end = head_word[62] & head_word[63];

  // Transfer being formed
  logic                        walk_ready;
  logic [6:0]                  remaining;
  logic                        form_header;
  logic [EDIT_COUNT_WIDTH-1:0] form_edits;
  logic [3:0]                  form_beat;
  logic                        form_closed;
  logic [KEPT-1:0]             form_data [SLOTS];
  logic [KEPT-1:0]             slot_data [SLOTS];
  logic [3:0]                  edit_beat;
  logic                        no_edits;
  logic                        last_edit;
  logic                        beat_change;
  logic                        close;
  logic                        alone;
  logic                        finish;
  logic                        opens;
  logic                        head_sends;
  logic                        send;
  logic                        send_alone;
  logic [EDIT_COUNT_WIDTH:0]   next_slot;
  logic [EDIT_COUNT_WIDTH:0]   send_edits;

  assign edit_beat = head_word[61:58];
  assign no_edits = head_word[37:31] == 7'd0;
  assign last_edit = remaining == 7'd1;
  assign next_slot = form_edits + 1'b1;
  assign beat_change = (form_edits != '0) & (edit_beat != form_beat);

  // An edit of another beat, or one past a full transfer, sends the formed
  // transfer and opens the next. A header without edits and the end word go
  // alone, and a read's last edit sends the transfer with itself in it.
  assign close = is_edit & (beat_change | (form_edits == EDIT_COUNT_WIDTH'(EDITS_PER_BEAT)));
  assign alone = (is_header & no_edits) | is_end;
  assign finish = is_edit & !close & last_edit;
  assign opens = is_header & !no_edits;
  assign head_sends = alone | close | finish;

  // A closed transfer leaves first, and only a header that opens the next
  // transfer is taken beside it
  assign send = form_closed ? walk_ready : head_valid & head_sends & walk_ready;
  assign consume = head_valid & (form_closed ? walk_ready & opens : !head_sends | walk_ready);
  assign send_alone = !form_closed & alone;
  assign send_edits = send_alone ? '0 : {1'b0, form_edits} + (EDIT_COUNT_WIDTH+1)'(!form_closed & finish);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      remaining <= '0;
    end else if (consume && is_header) begin
      remaining <= head_word[37:31];
    end else if (consume && is_edit) begin
      remaining <= remaining - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      form_header <= 1'b0;
      form_edits <= '0;
      form_beat <= '0;
      form_closed <= 1'b0;
    end else if (form_closed) begin
      if (send) begin
        form_header <= consume;
        form_edits <= '0;
        form_closed <= 1'b0;
      end
    end else if (consume) begin
      if (opens) begin
        form_header <= 1'b1;
      end else if (close) begin
        form_header <= 1'b0;
        form_edits <= EDIT_COUNT_WIDTH'(1);
        form_beat <= edit_beat;
        form_closed <= last_edit;
      end else if (finish) begin
        form_header <= 1'b0;
        form_edits <= '0;
      end else if (is_edit) begin
        form_edits <= next_slot[EDIT_COUNT_WIDTH-1:0];
        form_beat <= edit_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      form_data[0] <= '0;
    end else if (consume && opens) begin
      form_data[0] <= head;
    end
  end

  for (genvar slot = 1; slot < SLOTS; slot++) begin : g_form
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        form_data[slot] <= '0;
      end else if (consume && !form_closed && is_edit && (close ? slot == 1 : !finish && next_slot == slot)) begin
        form_data[slot] <= head;
      end
    end
  end

  // Walk link
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_ready <= 1'b0;
      walk_feat_valid <= 1'b0;
      walk_feat_beat_end <= 1'b0;
      walk_feat_slot_valid <= '0;
    end else begin
      walk_ready <= walk_feat_ready;
      walk_feat_valid <= send;
      walk_feat_beat_end <= form_closed | finish | (close & beat_change);
      walk_feat_slot_valid[0] <= send_alone | form_header;
      for (int slot = 1; slot < SLOTS; slot++) begin
        walk_feat_slot_valid[slot] <= send_edits >= (EDIT_COUNT_WIDTH+1)'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_data[0] <= '0;
    end else if (send) begin
      slot_data[0] <= send_alone ? head : form_data[0];
    end
  end

  for (genvar slot = 1; slot < SLOTS; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_data[slot] <= '0;
      end else if (send) begin
        slot_data[slot] <= !form_closed && finish && next_slot == slot ? head : form_data[slot];
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_word
    assign walk_feat_data[64*slot +: 64] = {slot_data[slot], (64-KEPT)'(0)};
  end

endmodule
