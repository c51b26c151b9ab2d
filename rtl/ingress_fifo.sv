// Ingress FIFO from clk_dfe to clk_core and the splitter that turns a word into four samples.
// The write side stores each accepted word with the count of words dropped before it, in 16
// slots addressed by Gray-coded pointers that cross through two-flop synchronizers. The read
// side takes a word when the FIFO has held one for a cycle and presents its four carriers on
// four consecutive edges, numbering the words from the last core reset or dfe reset.

module ingress_fifo (
  // write side
  input  logic        clk_dfe,
  input  logic        dfe_rst,
  input  logic        dfe_flush,
  input  logic        dfe_valid,
  input  logic [63:0] dfe_data,

  // read side
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst,
  input  logic        core_flush,

  output logic        s_valid,
  output logic        s_valid_next,
  output logic [1:0]  s_carrier,
  output logic [9:0]  s_word,
  output logic        s_parity,
  output logic [7:0]  s_i,
  output logic [7:0]  s_q,

  output logic        continuity_gap,
  output logic [15:0] drops,
  input  logic        clear_drops,
  output logic        enable_next
);

  logic [67:0] storage_q [16];

  logic [4:0]  write_pointer_q;
  logic [4:0]  write_gray_q;
  logic [4:0]  write_pointer_next;
  logic [3:0]  dropped_q;
  logic [4:0]  read_gray_dfe;
  logic        full;
  logic        accept;

  logic        flush;
  logic [4:0]  read_pointer_q;
  logic [4:0]  read_gray_q;
  logic [4:0]  read_pointer_next;
  logic [4:0]  write_gray_core;
  logic        empty;
  logic        take;

  logic        ready_q;
  logic        valid_q;
  logic [1:0]  carrier_q;
  logic [9:0]  word_q;
  logic        parity_q;
  logic [7:0]  sample_i_q;
  logic [7:0]  sample_q_q;
  logic [47:0] rest_q;
  logic [10:0] word_count_q;
  logic [67:0] slot;
  logic [3:0]  slot_drops;
  logic        last_carrier;
  logic        gap_q;
  logic        first_word_q;
  logic [15:0] drops_q;
  logic [16:0] drops_sum;

  bsync_sync #(
    .WIDTH (5)
  ) u_sync_rptr (
    .clk (clk_dfe),
    .d   (read_gray_q),
    .q   (read_gray_dfe)
  );

  assign full = write_gray_q == {~read_gray_dfe[4:3], read_gray_dfe[2:0]};
  assign accept = dfe_valid & ~dfe_rst & ~dfe_flush & ~full;
  assign write_pointer_next = write_pointer_q + 5'd1;

  always_ff @(posedge clk_dfe) begin
    if (dfe_rst | dfe_flush) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
    end else if (accept) begin
      write_pointer_q <= write_pointer_next;
      write_gray_q <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Words are ignored while the dfe side is in reset, but counted while only the core is.
  always_ff @(posedge clk_dfe) begin
    if (dfe_rst | accept) begin
      dropped_q <= '0;
    end else if (dfe_valid && dropped_q != 4'd15) begin
      dropped_q <= dropped_q + 4'd1;
    end
  end

  always_ff @(posedge clk_dfe) begin
    if (accept) begin
      storage_q[write_pointer_q[3:0]] <= {dropped_q, dfe_data};
    end
  end

  bsync_sync #(
    .WIDTH (5)
  ) u_sync_wptr (
    .clk (clk_free),
    .d   (write_gray_q),
    .q   (write_gray_core)
  );

  assign flush = rst | core_flush;
  assign empty = read_gray_q == write_gray_core;
  assign read_pointer_next = read_pointer_q + 5'd1;

  // The slot is read while the synchronized pointer says it is full, so it is stable.
  always_ff @(posedge clk_free) begin
    if (flush) begin
      read_pointer_q <= '0;
      read_gray_q <= '0;
    end else if (take) begin
      read_pointer_q <= read_pointer_next;
      read_gray_q <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  assign slot = storage_q[read_pointer_q[3:0]];
  assign slot_drops = slot[67:64];
  assign last_carrier = carrier_q == 2'd3;

  // ready_q set means the gate was open for this edge, so a take here always reaches the
  // splitter registers as well as the free-running read pointer.
  assign take = ready_q & (~valid_q | last_carrier) & ~flush;

  always_ff @(posedge clk) begin
    if (flush) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~empty;
    end
  end

  // A word already started when the dfe reset arrives is finished, so the demodulator never
  // sees part of a word.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      carrier_q <= '0;
    end else if (take) begin
      valid_q <= 1'b1;
      carrier_q <= '0;
    end else if (valid_q && !last_carrier) begin
      carrier_q <= carrier_q + 2'd1;
    end else begin
      valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      sample_i_q <= slot[7:0];
      sample_q_q <= slot[15:8];
      rest_q <= slot[63:16];
      word_q <= word_count_q[9:0];
      parity_q <= word_count_q[10];
    end else begin
      sample_i_q <= rest_q[7:0];
      sample_q_q <= rest_q[15:8];
      rest_q <= {16'd0, rest_q[47:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      word_count_q <= '0;
    end else if (take) begin
      word_count_q <= word_count_q + 11'd1;
    end
  end

  // dropped words
  assign drops_sum = {1'b0, drops_q} + {13'd0, slot_drops};

  // The first word after a core reset carries the words dropped in that reset. The word count
  // starts again with it, so they are counted but are no gap.
  always_ff @(posedge clk) begin
    if (rst) begin
      drops_q <= '0;
      gap_q <= 1'b0;
      first_word_q <= 1'b1;
    end else begin
      gap_q <= take && slot_drops != 4'd0 && !first_word_q;
      if (take) begin
        first_word_q <= 1'b0;
      end
      // The clear comes from across the block, so it selects at the register beside the sum
      // rather than feeding it. A take at the clear's edge keeps only its own drops.
      if (clear_drops) begin
        drops_q <= take ? {12'd0, slot_drops} : 16'd0;
      end else if (take) begin
        drops_q <= drops_sum[16] ? 16'hFFFF : drops_sum[15:0];
      end
    end
  end

  assign s_valid = valid_q;
  assign s_valid_next = take | (valid_q & ~last_carrier);
  assign s_carrier = carrier_q;
  assign s_word = word_q;
  assign s_parity = parity_q;
  assign s_i = sample_i_q;
  assign s_q = sample_q_q;
  assign continuity_gap = gap_q;
  assign drops = drops_q;

  // The flush term lets a dfe reset reach the gated registers even with the FIFO empty.
  assign enable_next = ~empty | s_valid_next | core_flush;

endmodule
