`default_nettype none

// Correction-word queue. The port holds one presented word until corr_ready takes it, and
// behind it each carrier has one pending slot, where a newer word replaces an older one and
// counts an overrun. A free port takes the pending word of the lowest carrier. A discard
// empties the pending slots but never touches the presented word.

module corr_out (
  input  logic        clk,
  input  logic        rst,

  input  logic        word_soon,
  input  logic        word_valid,
  input  logic [1:0]  word_carrier,
  input  logic [95:0] word_data,
  input  logic        discard,

  input  logic        corr_ready,
  output logic        corr_valid,
  output logic [1:0]  corr_carrier,
  output logic [95:0] corr_word,

  output logic [63:0] overruns,
  input  logic        clear_overruns,
  output logic        enable_next
);

  logic [3:0]  pending_valid;
  logic [95:0] pending_word [4];
  logic [1:0]  lowest;
  logic        port_free;
  logic        move;
  logic [3:0]  arrive;
  logic [3:0]  leave;
  logic [3:0]  overrun;

  // lowest pending carrier
  always_comb begin
    lowest = 2'd3;
    for (int carrier = 2; carrier >= 0; carrier--) begin
      if (pending_valid[carrier]) begin
        lowest = 2'(carrier);
      end
    end
  end

  assign port_free = ~corr_valid | corr_ready;
  assign move = port_free & (|pending_valid) & ~discard;

  for (genvar carrier = 0; carrier < 4; carrier++) begin : g_slot
    assign arrive[carrier] = word_valid & (word_carrier == 2'(carrier)) & ~discard;
    assign leave[carrier] = move & (lowest == 2'(carrier));

    always_ff @(posedge clk) begin
      if (rst) begin
        pending_valid[carrier] <= 1'b0;
      end else if (discard) begin
        pending_valid[carrier] <= 1'b0;
      end else if (arrive[carrier]) begin
        pending_valid[carrier] <= 1'b1;
      end else if (leave[carrier]) begin
        pending_valid[carrier] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (arrive[carrier]) begin
        pending_word[carrier] <= word_data;
      end
    end

    // A word that replaces one still pending is an overrun, unless the old one moves to the
    // port at the same edge. An overrun at the edge of a clear is counted after it.
    assign overrun[carrier] = arrive[carrier] & pending_valid[carrier] & ~leave[carrier];

    always_ff @(posedge clk) begin
      if (rst) begin
        overruns[16 * carrier +: 16] <= 16'd0;
      end else if (clear_overruns) begin
        overruns[16 * carrier +: 16] <= {15'd0, overrun[carrier]};
      end else if (overrun[carrier] && overruns[16 * carrier +: 16] != 16'hFFFF) begin
        overruns[16 * carrier +: 16] <= overruns[16 * carrier +: 16] + 16'd1;
      end
    end
  end

  // port register
  always_ff @(posedge clk) begin
    if (rst) begin
      corr_valid <= 1'b0;
      corr_carrier <= 2'd0;
    end else if (move) begin
      corr_valid <= 1'b1;
      corr_carrier <= lowest;
    end else if (corr_ready) begin
      corr_valid <= 1'b0;
    end
  end

  // The word register has no reset of its own, so a reset must block the load to keep it held.
  always_ff @(posedge clk) begin
    if (move && !rst) begin
      corr_word <= pending_word[lowest];
    end
  end

  assign enable_next = word_soon | word_valid | (|pending_valid) | corr_valid;

endmodule

`default_nettype wire
