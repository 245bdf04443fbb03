// Resource element decompressor

module duc_decompressor (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         core_fh_reset,
  input  logic         core_settings_valid,
  input  logic         scan_en,

  input  logic [1:0]   read_available,
  output logic [1:0]   read_enable,
  input  logic [255:0] read_data,

  output logic [127:0] ifft_tx_data,
  output logic         ifft_tx_carrier,
  output logic [8:0]   ifft_tx_prb,
  output logic [1:0]   ifft_tx_group,
  output logic         ifft_tx_sos,
  output logic         ifft_tx_valid,
  input  logic         ifft_tx_ready,

  output logic [15:0]  entry_sent_count
);

  typedef struct packed {
    logic         carrier;
    logic [8:0]   prb;
    logic [1:0]   group;
    logic         sos;
    logic [127:0] data;
  } transfer_t;

  logic         flush;
  logic         advance;

  logic         priority_carrier;
  logic         chosen_carrier;
  logic         issue;
  logic         rdata_held;
  logic         held_carrier;

  logic         capture_clk;
  logic         capture_free;
  logic         capture_now;
  logic         capture_valid;
  logic [1:0]   capture_group;
  logic         capture_carrier;
  logic [8:0]   unpack_select;
  logic [2:0]   first_select;
  logic [255:0] entry_q;
  logic [9:0]   lane_raw [8];
  logic [13:0]  lane_magnitude [8];

  logic         unpack_valid;
  logic [13:0]  unpack_magnitude [8];
  logic [1:0]   unpack_group;
  logic         unpack_carrier;
  logic [8:0]   unpack_prb;
  logic         unpack_sos;
  logic         unpack_mulaw;
  logic [3:0]   unpack_exponent;
  logic [13:0]  lane_value [8];
  logic [12:0]  limit_mask;

  logic         expand_valid;
  logic [13:0]  expand_value [8];
  logic [3:0]   expand_shift [8];
  logic [12:0]  expand_limit [4];
  logic [1:0]   expand_group;
  logic         expand_carrier;
  logic [8:0]   expand_prb;
  logic         expand_sos;
  logic [127:0] lane_sample;

  logic         scale_valid;
  transfer_t    scale_q;
  logic         skid_valid;
  transfer_t    skid_q;
  logic         port_clk;
  logic         port_valid;
  transfer_t    port_q;
  logic         push;
  logic         transfer;
  logic         port_load;

  // Drop everything in flight on own reset. A fronthaul reset notice only stops
  // new reads: entries already read are genuine and go out whole, so the IFFT
  // engine never sees an entry cut short.
  assign flush = !core_rst_n;

  // Stall the whole pipeline while the skid register is occupied
  assign advance = !skid_valid;

  // Arbitrate round robin by entry
  assign chosen_carrier = read_available[priority_carrier] ? priority_carrier : !priority_carrier;
  assign issue = (read_available != 2'b00) && (read_enable == 2'b00) && !rdata_held && !core_fh_reset;

  always_ff @(posedge clk_core) begin
    if (flush) begin
      read_enable <= 2'b00;
    end else begin
      read_enable[0] <= issue && !chosen_carrier;
      read_enable[1] <= issue && chosen_carrier;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      priority_carrier <= 1'b0;
    end else if (issue) begin
      priority_carrier <= !chosen_carrier;
    end
  end

  // Track macro output data until captured. The macro holds its output between
  // reads, so one uncaptured entry may wait there while the pipeline stalls.
  always_ff @(posedge clk_core) begin
    if (flush) begin
      rdata_held <= 1'b0;
    end else if (read_enable != 2'b00) begin
      rdata_held <= 1'b1;
    end else if (capture_now) begin
      rdata_held <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_enable != 2'b00) begin
      held_carrier <= read_enable[1];
    end
  end

  // Capture the entry through a clock gate
  assign capture_free = !capture_valid || (capture_group == 2'd2 && advance);
  assign capture_now = rdata_held && capture_free;

  duc_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (capture_now),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    entry_q <= read_data;
  end

  // Step through groups 0, 1, 2 of the captured entry
  assign first_select[0] = (read_data[245:244] == 2'd0) || (read_data[245:244] == 2'd3);
  assign first_select[1] = (read_data[245:244] == 2'd1);
  assign first_select[2] = (read_data[245:244] == 2'd2);

  always_ff @(posedge clk_core) begin
    if (flush) begin
      capture_valid <= 1'b0;
    end else if (capture_now) begin
      capture_valid <= 1'b1;
    end else if (advance && capture_group == 2'd2) begin
      capture_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture_now) begin
      capture_group <= 2'd0;
      capture_carrier <= held_carrier;
      unpack_select <= {6'b0, first_select};
    end else if (advance && capture_valid) begin
      capture_group <= capture_group + 2'd1;
      unpack_select <= {unpack_select[5:0], 3'b000};
    end
  end

  // Unpack eight values of the group. Select k = 3 * group + width - 8 picks
  // bit positions fixed at elaboration, so each output bit is an AND-OR of nine.
  for (genvar lane = 0; lane < 8; lane++) begin : g_unpack_lane
    for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_unpack_bit
      logic [8:0] candidate;

      for (genvar option = 0; option < 9; option++) begin : g_option
        localparam int Width = 8 + option % 3;
        localparam int Value = 8 * (option / 3) + lane;
        localparam int Offset = (bit_index < Width) ? Width - 1 - bit_index : 0;
        localparam int Position = Value * Width + Offset;
        localparam int EntryBit = 8 * (Position / 8) + 7 - Position % 8;

        assign candidate[option] = entry_q[EntryBit];
      end

      assign lane_raw[lane][bit_index] = |(candidate & unpack_select);
    end
  end

  always_ff @(posedge clk_core) begin
    if (flush) begin
      unpack_valid <= 1'b0;
    end else if (advance) begin
      unpack_valid <= capture_valid;
    end
  end

  // Pass mu-law codes on as they are, sign-extend BFP mantissas
  for (genvar lane = 0; lane < 8; lane++) begin : g_unpack_lane_value
    assign lane_magnitude[lane] = (entry_q[245:244] == 2'd3) ? {6'b0, lane_raw[lane][7:0]}
                                                             : {{4{lane_raw[lane][9]}}, lane_raw[lane]};
  end

  always_ff @(posedge clk_core) begin
    if (advance) begin
      unpack_magnitude <= lane_magnitude;
      unpack_group <= capture_group;
      unpack_carrier <= capture_carrier;
      unpack_prb <= entry_q[254:246];
      unpack_sos <= entry_q[255];
      unpack_mulaw <= (entry_q[245:244] == 2'd3);
      unpack_exponent <= entry_q[243:240];
    end
  end

  // Expand mu-law codes segment by segment. In segment x the magnitude is
  // (t << (x + 1)) + 33 * (2^x - 1), and a negative value is taken as
  // ~(magnitude - 1), so each segment adds only a constant to t and no carry
  // runs across the whole value.
  function automatic logic [13:0] expand_mulaw(input logic [7:0] code);
    logic [13:0] value;
    value = '0;
    for (int segment = 0; segment < 8; segment++) begin
      if (code[6:4] == 3'(segment)) begin
        value = (14'(code[3:0]) << (segment + 1)) + 14'(33 * ((1 << segment) - 1)) - 14'(code[7]);
      end
    end
    return value ^ {14{code[7]}};
  endfunction

  for (genvar lane = 0; lane < 8; lane++) begin : g_expand_lane
    assign lane_value[lane] = unpack_mulaw ? expand_mulaw(unpack_magnitude[lane][7:0]) : unpack_magnitude[lane];
  end

  // Mark the value bits that must match the sign for the shift to fit
  for (genvar bit_index = 0; bit_index < 13; bit_index++) begin : g_limit
    assign limit_mask[bit_index] = (5'(unpack_exponent) + 5'(bit_index) >= 5'd15);
  end

  always_ff @(posedge clk_core) begin
    if (flush) begin
      expand_valid <= 1'b0;
    end else if (advance) begin
      expand_valid <= unpack_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (advance) begin
      expand_value <= lane_value;
      expand_group <= unpack_group;
      expand_carrier <= unpack_carrier;
      expand_prb <= unpack_prb;
      expand_sos <= unpack_sos;
    end
  end

  // Keep a copy of the shift per lane and of the limit per resource element.
  // The shift fans out to every bit of the lane shifters, and the copies must
  // survive synthesis.
  for (genvar lane = 0; lane < 8; lane++) begin : g_shift_copy
    always_ff @(posedge clk_core) begin
      if (advance) begin
        expand_shift[lane] <= unpack_exponent;
      end
    end
  end

  for (genvar element = 0; element < 4; element++) begin : g_limit_copy
    always_ff @(posedge clk_core) begin
      if (advance) begin
        expand_limit[element] <= limit_mask;
      end
    end
  end

  // Shift and saturate to 16 bits
  for (genvar lane = 0; lane < 8; lane++) begin : g_scale_lane
    logic [13:0] value;
    logic [15:0] shifted;
    logic        overflow;

    assign value = expand_value[lane];
    assign shifted = {{2{value[13]}}, value} << expand_shift[lane];
    assign overflow = |((value[12:0] ^ {13{value[13]}}) & expand_limit[lane / 2]);
    assign lane_sample[16 * lane +: 16] = overflow ? {value[13], {15{!value[13]}}} : shifted;
  end

  always_ff @(posedge clk_core) begin
    if (flush) begin
      scale_valid <= 1'b0;
    end else if (advance) begin
      scale_valid <= expand_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (advance) begin
      scale_q.carrier <= expand_carrier;
      scale_q.prb <= expand_prb;
      scale_q.group <= expand_group;
      scale_q.sos <= expand_sos;
      scale_q.data <= lane_sample;
    end
  end

  // Skid register behind the port register, so the pipeline stalls from a flop
  assign push = advance && scale_valid;
  assign transfer = ifft_tx_valid && ifft_tx_ready;
  assign port_load = !port_valid || transfer;

  always_ff @(posedge clk_core) begin
    if (flush) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (port_load) begin
      port_valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // Load the skid register on every push. While it holds a transfer the
  // pipeline stalls, so nothing overwrites it, and ifft_tx_ready stays out of
  // its enable.
  always_ff @(posedge clk_core) begin
    if (push) begin
      skid_q <= scale_q;
    end
  end

  // Load the port register through a clock gate. ifft_tx_ready then reaches
  // one enable pin, not the enables of every port flop.
  duc_clock_gate u_port_gate (
    .clk         (clk_core),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_q <= skid_valid ? skid_q : scale_q;
  end

  // Drive the IFFT port from flops
  assign ifft_tx_data = port_q.data;
  assign ifft_tx_carrier = port_q.carrier;
  assign ifft_tx_prb = port_q.prb;
  assign ifft_tx_group = port_q.group;
  assign ifft_tx_sos = port_q.sos;

  // Close the port combinationally on own reset, and from a flop until settings
  // have landed
  assign ifft_tx_valid = port_valid && core_rst_n && core_settings_valid;

  // Count entries sent
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      entry_sent_count <= '0;
    end else if (transfer && port_q.group == 2'd2) begin
      entry_sent_count <= entry_sent_count + 16'd1;
    end
  end

endmodule
