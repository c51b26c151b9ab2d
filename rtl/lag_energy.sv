// Energy path of the lag search. Each unloaded lane goes through five stages: absolute
// values, 9-bit partial products, the two squares, their sum, and a read-modify-write of
// the carrier's lag memory with the running peak behind it. The first block of a dwell
// writes without reading and restarts the peak. Ring accesses to lag memory take the
// cycles in which the energy path leaves a port unused.

module lag_energy (
  input  wire         clk,
  input  wire         rst,
  input  wire         discard,
  input  wire         first,

  // unloaded lane
  input  wire         unload_valid,
  input  wire [5:0]   unload_lag,
  input  wire [1:0]   unload_carrier,
  input  wire         unload_last,
  input  wire [19:0]  unload_i,
  input  wire [19:0]  unload_q,

  output logic        finishing,
  output logic        busy,
  output logic [23:0] peak_lag,
  output logic [191:0] peak_energy,

  // lag memories u_lag_0 to u_lag_3
  output logic [3:0]  mem_read_enable,
  output logic [23:0] mem_read_address,
  input  wire [255:0] mem_read_data,
  output logic [3:0]  mem_write_enable,
  output logic [23:0] mem_write_address,
  output logic [255:0] mem_write_data,

  // ring target lag
  input  wire         lag_req,
  input  wire         acc_write,
  input  wire [7:0]   acc_address,
  input  wire [63:0]  acc_wdata,
  output logic        lag_done,
  output logic [63:0] lag_rdata
);

  typedef struct packed {
    logic       last;
    logic [1:0] carrier;
    logic [5:0] lag;
  } tag_t;

  logic valid1;
  logic valid2;
  logic valid3;
  logic valid4;
  logic valid5;
  tag_t tag1;
  tag_t tag2;
  tag_t tag3;
  tag_t tag4;
  tag_t tag5;

  // stage 1: absolute values
  logic [17:0] magnitude_i;
  logic [17:0] magnitude_q;

  always_ff @(posedge clk) begin
    magnitude_i <= 18'(unload_i[19] ? -unload_i : unload_i);
    magnitude_q <= 18'(unload_q[19] ? -unload_q : unload_q);
  end

  // stage 2: a^2 = high^2 << 18 + high*low << 10 + low^2 with 9-bit halves
  logic [17:0] high_high_i;
  logic [17:0] high_low_i;
  logic [17:0] low_low_i;
  logic [17:0] high_high_q;
  logic [17:0] high_low_q;
  logic [17:0] low_low_q;

  always_ff @(posedge clk) begin
    high_high_i <= magnitude_i[17:9] * magnitude_i[17:9];
    high_low_i <= magnitude_i[17:9] * magnitude_i[8:0];
    low_low_i <= magnitude_i[8:0] * magnitude_i[8:0];
    high_high_q <= magnitude_q[17:9] * magnitude_q[17:9];
    high_low_q <= magnitude_q[17:9] * magnitude_q[8:0];
    low_low_q <= magnitude_q[8:0] * magnitude_q[8:0];
  end

  // stage 3: squares
  logic [35:0] square_i;
  logic [35:0] square_q;

  always_ff @(posedge clk) begin
    square_i <= {high_high_i, 18'd0} + {8'd0, high_low_i, 10'd0} + {18'd0, low_low_i};
    square_q <= {high_high_q, 18'd0} + {8'd0, high_low_q, 10'd0} + {18'd0, low_low_q};
  end

  // stage 4: energy, at most 2^35
  logic [35:0] energy;

  always_ff @(posedge clk) begin
    energy <= square_i + square_q;
  end

  // stage tags
  always_ff @(posedge clk) begin
    if (rst || discard) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
    end else begin
      valid1 <= unload_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
    end
  end

  always_ff @(posedge clk) begin
    tag1 <= '{last: unload_last, carrier: unload_carrier, lag: unload_lag};
    tag2 <= tag1;
    tag3 <= tag2;
    tag4 <= tag3;
    tag5 <= tag4;
  end

  // ring access decode
  logic [1:0] ring_carrier;
  logic [5:0] ring_lag;
  logic       ring_in_flight;
  logic       ring_start;
  logic       ring_read_issue;
  logic       ring_write_issue;
  logic       energy_read;
  logic       energy_write;

  assign ring_carrier = acc_address[7:6];
  assign ring_lag = acc_address[5:0];

  // The energy path owns each port in the cycles it needs, and the ring takes the others.
  assign energy_read = valid1 && !first;
  assign energy_write = valid4;
  assign ring_start = lag_req && !ring_in_flight && !lag_done;
  assign ring_read_issue = ring_start && !acc_write && !energy_read;
  assign ring_write_issue = ring_start && acc_write && !energy_write;

  // read port: data is in the wrapper's register two cycles after the address register
  logic       return1_valid;
  logic       return1_ring;
  logic [1:0] return1_carrier;
  logic       return2_valid;
  logic       return2_ring;
  logic [1:0] return2_carrier;
  logic       return3_valid;
  logic       return3_ring;
  logic [1:0] return3_carrier;
  logic [63:0] returned;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_read_enable <= 4'd0;
    end else begin
      mem_read_enable <= 4'd0;
      if (energy_read) begin
        mem_read_enable[tag1.carrier] <= 1'b1;
      end else if (ring_read_issue) begin
        mem_read_enable[ring_carrier] <= 1'b1;
      end
    end
  end

  logic [5:0] read_address;

  always_ff @(posedge clk) begin
    if (energy_read) begin
      read_address <= tag1.lag;
    end else if (ring_read_issue) begin
      read_address <= ring_lag;
    end
  end

  assign mem_read_address = {4{read_address}};

  always_ff @(posedge clk) begin
    if (rst) begin
      return1_valid <= 1'b0;
      return2_valid <= 1'b0;
      return3_valid <= 1'b0;
    end else begin
      return1_valid <= energy_read || ring_read_issue;
      return2_valid <= return1_valid;
      return3_valid <= return2_valid;
    end
  end

  always_ff @(posedge clk) begin
    return1_ring <= !energy_read;
    return1_carrier <= energy_read ? tag1.carrier : ring_carrier;
    return2_ring <= return1_ring;
    return2_carrier <= return1_carrier;
    return3_ring <= return2_ring;
    return3_carrier <= return2_carrier;
  end

  assign returned = mem_read_data[64*return3_carrier +: 64];

  // write port
  logic [63:0] total;
  logic [5:0]  write_address;
  logic [63:0] write_data;

  assign total = first ? {28'd0, energy} : returned + {28'd0, energy};

  always_ff @(posedge clk) begin
    if (rst || discard) begin
      mem_write_enable <= 4'd0;
    end else begin
      mem_write_enable <= 4'd0;
      if (energy_write) begin
        mem_write_enable[tag4.carrier] <= 1'b1;
      end else if (ring_write_issue) begin
        mem_write_enable[ring_carrier] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (energy_write) begin
      write_address <= tag4.lag;
      write_data <= total;
    end else if (ring_write_issue) begin
      write_address <= ring_lag;
      write_data <= acc_wdata;
    end
  end

  assign mem_write_address = {4{write_address}};
  assign mem_write_data = {4{write_data}};

  // ring completion
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_in_flight <= 1'b0;
      lag_done <= 1'b0;
    end else begin
      ring_in_flight <= ring_read_issue || (ring_in_flight && !(return3_valid && return3_ring));
      lag_done <= ring_write_issue || (return3_valid && return3_ring);
    end
  end

  always_ff @(posedge clk) begin
    if (return3_valid && return3_ring) begin
      lag_rdata <= returned;
    end
  end

  // running peak, compared on the value just written
  logic [47:0] peak_values [4];
  logic [5:0]  peak_lags [4];
  logic [47:0] peak_current;
  logic        peak_replace;

  assign peak_current = peak_values[tag5.carrier];
  assign peak_replace = (first && tag5.lag == 6'd0) || write_data[47:0] > peak_current;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 4; c++) begin
        peak_values[c] <= 48'd0;
        peak_lags[c] <= 6'd0;
      end
    end else if (valid5 && peak_replace) begin
      peak_values[tag5.carrier] <= write_data[47:0];
      peak_lags[tag5.carrier] <= tag5.lag;
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      peak_lag[6*c +: 6] = peak_lags[c];
      peak_energy[48*c +: 48] = peak_values[c];
    end
  end

  assign finishing = valid5 && tag5.last;
  assign busy = valid1 || valid2 || valid3 || valid4 || valid5
              || return1_valid || return2_valid || return3_valid || ring_in_flight || lag_done
              || (|mem_read_enable) || (|mem_write_enable);

endmodule
