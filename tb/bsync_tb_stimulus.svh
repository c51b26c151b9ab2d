// Pilot samples into dfe_*, included in bsync_tb

  localparam int WORD_MUST = 0;
  localparam int WORD_MAY = 1;

  typedef struct {
    bit [63:0] data;
    int policy;
    longint index;
    int sample_edge;
    bit restart;
  } sent_word_t;

  sent_word_t sent[$];
  longint sent_index = 0;
  longint words_sent = 0;
  bit dfe_enable = 1'b0;
  int dfe_may_until_edge = -1;

  // Pilot of each carrier: code, start of the code, carrier frequency
  code_array_t signal_code[CARRIERS];
  longint signal_origin[CARRIERS];
  real signal_frequency[CARRIERS];
  real signal_phase[CARRIERS];
  real signal_residual[CARRIERS];
  int planted[CARRIERS];
  real signal_amplitude = 40.0;
  bit signal_counting = 1'b0;
  bit [31:0] noise_state = 32'h2545_F491;

  function automatic int noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return int'(noise_state % 5) - 2;
  endfunction

  function automatic longint positive_mod(longint value, longint modulus);
    longint result;
    result = value % modulus;
    if (result < 0) result += modulus;
    return result;
  endfunction

  function automatic bit [63:0] signal_word(longint n);
    bit [63:0] word;
    bit chip_value;
    real angle;
    real amplitude;
    int xi;
    int xq;
    for (int c = 0; c < CARRIERS; c++) begin
      chip_value = 1'b0;
      if (signal_code[c].size() > 0) chip_value = signal_code[c][positive_mod(n - signal_origin[c], signal_code[c].size())];
      amplitude = chip_value ? -signal_amplitude : signal_amplitude;
      angle = signal_frequency[c] * real'(n) + signal_phase[c];
      angle = 2.0 * 3.14159265358979323846 * (angle - $floor(angle));
      xi = $rtoi($floor(amplitude * $cos(angle) + 0.5)) + noise();
      xq = $rtoi($floor(amplitude * $sin(angle) + 0.5)) + noise();
      word[16 * c +: 8] = sat8(xi);
      word[16 * c + 8 +: 8] = sat8(xq);
    end
    // In a fast burst neighbouring words differ only by noise, so carrier 3's I counts the words
    // and the monitor can tell which ones the FIFO dropped
    if (signal_counting) word[55:48] = n[7:0];
    return word;
  endfunction

  // Rising edges of clk_dfe, for the FIFO's fill at a dropped word
  real dfe_edge_time[$];

  always @(posedge clk_dfe) dfe_edge_time.push_back($realtime);

  // Words are driven at the falling edge and sampled at the next rising edge
  bit dfe_reset_window = 1'b0;

  always @(negedge clk_dfe) begin
    sent_word_t entry;
    int sample_edge;
    if (dfe_enable) begin
      sample_edge = dfe_edge + 1;
      entry.data = signal_word(sent_index);
      entry.index = sent_index;
      entry.sample_edge = sample_edge;
      entry.restart = 1'b0;
      entry.policy = (sample_edge <= dfe_may_until_edge) ? WORD_MAY : WORD_MUST;
      dfe_valid <= 1'b1;
      dfe_data <= entry.data;
      sent_index++;
      words_sent++;
      if (dfe_reset_window) begin
        // The write side ignores words until two edges after its reset ends
        if (rst_dfe_n && dfe_release_edge > 0 && sample_edge >= dfe_release_edge + 2) begin
          entry.restart = 1'b1;
          sent.push_back(entry);
          dfe_reset_window = 1'b0;
        end
      end else if (rst_core_n) begin
        sent.push_back(entry);
      end
    end else begin
      dfe_valid <= 1'b0;
      dfe_data <= '0;
    end
  end

  // Pilot settings after a load: the code starts "planted" samples after the replica
  function automatic void plant_signal(longint load_index);
    for (int c = 0; c < CARRIERS; c++) begin
      signal_origin[c] = load_index + model.load_values.delay_int[c] + planted[c];
      signal_frequency[c] = real'(sext(model.load_values.doppler_c[c], 32)) / 4294967296.0 + signal_residual[c];
    end
  endfunction

  function automatic void set_signal_codes();
    for (int c = 0; c < CARRIERS; c++) begin
      signal_code[c] = model.code_for(c);
    end
  endfunction
