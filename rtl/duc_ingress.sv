// Fronthaul ingress and PRB aligner

module duc_ingress (
  input  logic         clk_fh,
  input  logic         fh_rst_n,
  input  logic         fh_core_reset,
  input  logic         fh_settings_valid,
  input  logic [8:0]   prb_count,
  input  logic [15:0]  eaxc_c0,
  input  logic [15:0]  eaxc_c1,
  input  logic [15:0]  eaxc_mask,

  input  logic [63:0]  fh_tdata,
  input  logic [7:0]   fh_tkeep,
  input  logic         fh_tvalid,
  input  logic         fh_tlast,
  input  logic         fh_tuser,
  output logic         fh_tready,

  output logic         write_valid,
  output logic         write_carrier,
  output logic [255:0] write_entry,
  input  logic [1:0]   write_full,

  output logic [15:0]  prb_written_count,
  output logic [15:0]  prb_dropped_count,
  output logic [15:0]  prb_discarded_count,
  output logic [15:0]  packet_dropped_count
);

  localparam int WindowBytes = 40;
  localparam int BeatBytes = 8;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic        user;
  } beat_t;

  typedef enum logic [1:0] {
    CommonFirst,
    CommonSecond,
    Section,
    Prb
  } parse_state_t;

  beat_t        incoming;
  logic         accept;
  logic         head_valid;
  beat_t        head_q;
  logic         skid_valid;
  beat_t        skid_q;
  logic         head_load;
  logic         head_take;
  logic [3:0]   beat_bytes;

  logic [7:0]   window [WindowBytes];
  logic [7:0]   window_extended [WindowBytes + 31];
  logic [5:0]   window_fill;
  logic         window_end;
  logic         window_error;
  logic         input_discard;

  parse_state_t state;
  logic [15:0]  pcid_q;
  logic         common_ok_q;
  logic         packet_carrier;
  logic [23:0]  timestamp_q;
  logic [1:0]   section_format;
  logic [10:0]  prb_index;
  logic [8:0]   prb_remaining;

  logic [5:0]   item_bytes;
  logic         have_item;
  logic         ending;
  logic         common_ok;
  logic         carrier_match0;
  logic         carrier_match1;
  logic         packet_ok;
  logic         section_rb;
  logic [9:0]   section_start;
  logic [7:0]   section_number;
  logic [3:0]   section_width;
  logic [3:0]   section_method;
  logic         section_ok;
  logic [1:0]   format_next;
  logic [8:0]   section_count;
  logic         prb_in_range;
  logic         prb_blocked;

  logic         consume;
  logic         drop_packet;
  logic         clear_window;
  logic         write_prb;
  logic         drop_prb;
  logic         discard_prb;
  logic         count_packet_drop;
  logic [5:0]   consume_bytes;
  logic [5:0]   remaining_bytes;
  logic [WindowBytes-1:0] remaining_at;
  logic         take_discard;
  logic         take_error;
  logic         append;

  logic [1:0]   sos_first;
  logic [23:0]  last_timestamp [2];
  logic         sos;

  // Register the stream input with a skid register behind tready
  assign incoming = '{data: fh_tdata, keep: fh_tkeep, last: fh_tlast, user: fh_tuser};
  assign fh_tready = !skid_valid && fh_rst_n && !fh_core_reset && fh_settings_valid;
  assign accept = fh_tvalid && fh_tready;
  assign head_load = !head_valid || head_take;

  always_ff @(posedge clk_fh) begin
    if (!fh_rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_fh) begin
    if (head_load) begin
      head_q <= skid_valid ? skid_q : incoming;
    end
  end

  always_ff @(posedge clk_fh) begin
    if (!head_load && accept) begin
      skid_q <= incoming;
    end
  end

  // Count valid bytes of the beat
  always_comb begin
    logic run;
    run = 1'b1;
    beat_bytes = 4'd0;
    for (int i = 0; i < BeatBytes; i++) begin
      run = run && (head_q.keep[i] || !head_q.last);
      beat_bytes = beat_bytes + 4'(run);
    end
  end

  // Size the item at the front of the window
  always_comb begin
    if (state == Prb) begin
      case (section_format)
        2'd1:    item_bytes = 6'd28;
        2'd2:    item_bytes = 6'd31;
        default: item_bytes = 6'd25;
      endcase
    end else begin
      item_bytes = 6'd6;
    end
  end

  assign have_item = (window_fill >= item_bytes);
  assign ending = window_end && !have_item;

  // Check the common header
  assign common_ok = (window[0][7:4] == 4'd1) && (window[1] == 8'h00);
  assign carrier_match0 = ((pcid_q ^ eaxc_c0) & eaxc_mask) == 16'h0000;
  assign carrier_match1 = ((pcid_q ^ eaxc_c1) & eaxc_mask) == 16'h0000;
  assign packet_ok = common_ok_q
                  && window[2][7]
                  && (window[2][6:4] == 3'd1)
                  && (carrier_match0 || carrier_match1);

  // Check the section header
  assign section_rb = window[1][3];
  assign section_start = {window[1][1:0], window[2]};
  assign section_number = window[3];
  assign section_width = window[4][7:4];
  assign section_method = window[4][3:0];

  always_comb begin
    section_ok = !section_rb;
    format_next = 2'd0;
    if (section_method == 4'd1 && section_width == 4'd8) begin
      format_next = 2'd0;
    end else if (section_method == 4'd1 && section_width == 4'd9) begin
      format_next = 2'd1;
    end else if (section_method == 4'd1 && section_width == 4'd10) begin
      format_next = 2'd2;
    end else if (section_method == 4'd3 && section_width == 4'd8) begin
      format_next = 2'd3;
    end else begin
      section_ok = 1'b0;
    end
  end

  // Replace numPrbu = 0 by the PRBs left up to prb_count
  always_comb begin
    if (section_number != 8'd0) begin
      section_count = 9'(section_number);
    end else if (section_start < 10'(prb_count)) begin
      section_count = 9'(10'(prb_count) - section_start);
    end else begin
      section_count = 9'd0;
    end
  end

  assign prb_in_range = (prb_index < 11'(prb_count));
  // Hold the PRB while the core reset notice is up, because the entry buffer
  // takes no write then and its full flag reads clear
  assign prb_blocked = prb_in_range && (write_full[packet_carrier] || fh_core_reset);

  // Decide what to do with the front item
  always_comb begin
    consume = 1'b0;
    drop_packet = 1'b0;
    write_prb = 1'b0;
    drop_prb = 1'b0;
    if (have_item) begin
      case (state)
        CommonFirst: begin
          consume = 1'b1;
        end
        CommonSecond: begin
          consume = packet_ok;
          drop_packet = !packet_ok;
        end
        Section: begin
          consume = section_ok;
          drop_packet = !section_ok;
        end
        default: begin
          consume = !prb_blocked;
          write_prb = !prb_blocked && prb_in_range;
          drop_prb = !prb_in_range;
        end
      endcase
    end
  end

  // End a truncated or errored packet. A packet cut inside a header counts
  // as dropped only after an error beat, a PRB cut after at least one byte
  // counts as discarded.
  assign clear_window = drop_packet || ending;
  assign discard_prb = ending && (state == Prb) && (window_fill != 6'd0);
  assign count_packet_drop = drop_packet || (ending && window_error);

  // Advance the parser
  always_ff @(posedge clk_fh) begin
    if (!fh_rst_n || clear_window) begin
      state <= CommonFirst;
    end else if (consume) begin
      case (state)
        CommonFirst: begin
          state <= CommonSecond;
        end
        CommonSecond: begin
          state <= Section;
        end
        Section: begin
          state <= (section_count == 9'd0) ? Section : Prb;
        end
        default: begin
          state <= (prb_remaining == 9'd1) ? Section : Prb;
        end
      endcase
    end
  end

  always_ff @(posedge clk_fh) begin
    if (consume) begin
      case (state)
        CommonFirst: begin
          pcid_q <= {window[4], window[5]};
          common_ok_q <= common_ok;
        end
        CommonSecond: begin
          packet_carrier <= !carrier_match0;
          timestamp_q <= {window[3], window[4], window[5]};
        end
        Section: begin
          section_format <= format_next;
          prb_index <= 11'(section_start);
          prb_remaining <= section_count;
        end
        default: begin
          prb_index <= prb_index + 11'd1;
          prb_remaining <= prb_remaining - 9'd1;
        end
      endcase
    end
  end

  // Take beats from the input register. Beats of a packet being discarded are
  // dropped, an errored beat ends the window without its bytes, and the next
  // packet waits until the window is empty.
  assign consume_bytes = consume ? item_bytes : 6'd0;
  assign remaining_bytes = window_fill - consume_bytes;
  assign take_discard = head_valid && input_discard;
  assign take_error = head_valid && !input_discard && !window_end && !clear_window && head_q.user;
  assign append = head_valid
               && !input_discard
               && !window_end
               && !clear_window
               && !head_q.user
               && (remaining_bytes <= 6'(WindowBytes - BeatBytes));
  assign head_take = take_discard || take_error || append;

  always_ff @(posedge clk_fh) begin
    if (!fh_rst_n) begin
      window_fill <= '0;
      window_end <= 1'b0;
      window_error <= 1'b0;
    end else if (clear_window) begin
      window_fill <= '0;
      window_end <= 1'b0;
      window_error <= 1'b0;
    end else begin
      window_fill <= remaining_bytes + (append ? 6'(beat_bytes) : 6'd0);
      if (take_error) begin
        window_end <= 1'b1;
        window_error <= 1'b1;
      end else if (append && head_q.last) begin
        window_end <= 1'b1;
      end
    end
  end

  // Discard up to the first tlast after reset, and the rest of a dropped packet
  always_ff @(posedge clk_fh) begin
    if (!fh_rst_n) begin
      input_discard <= 1'b1;
    end else if (take_discard && head_q.last) begin
      input_discard <= 1'b0;
    end else if (take_error && !head_q.last) begin
      input_discard <= 1'b1;
    end else if (drop_packet && !window_end) begin
      input_discard <= 1'b1;
    end
  end

  // Shift out the consumed item and append the beat behind the remaining bytes
  for (genvar position = 0; position < WindowBytes + 31; position++) begin : g_extend
    if (position < WindowBytes) begin : g_inside
      assign window_extended[position] = window[position];
    end else begin : g_outside
      assign window_extended[position] = 8'h00;
    end
  end

  for (genvar position = 0; position < WindowBytes; position++) begin : g_remaining
    assign remaining_at[position] = (remaining_bytes == 6'(position));
  end

  for (genvar position = 0; position < WindowBytes; position++) begin : g_window
    logic [7:0] shifted;
    logic [7:0] appended;
    logic       hit;

    always_comb begin
      case (consume_bytes)
        6'd6:    shifted = window_extended[position + 6];
        6'd25:   shifted = window_extended[position + 25];
        6'd28:   shifted = window_extended[position + 28];
        6'd31:   shifted = window_extended[position + 31];
        default: shifted = window[position];
      endcase
    end

    always_comb begin
      appended = 8'h00;
      hit = 1'b0;
      for (int k = 0; k < BeatBytes; k++) begin
        if (position >= k && remaining_at[(position - k) % WindowBytes]) begin
          appended = appended | head_q.data[8 * k +: 8];
          hit = 1'b1;
        end
      end
    end

    always_ff @(posedge clk_fh) begin
      window[position] <= (append && hit) ? appended : shifted;
    end
  end

  // Flag the start of a symbol per carrier
  assign sos = sos_first[packet_carrier] || (timestamp_q != last_timestamp[packet_carrier]);

  always_ff @(posedge clk_fh) begin
    if (!fh_rst_n || fh_core_reset) begin
      sos_first <= 2'b11;
    end else if (write_prb) begin
      sos_first[packet_carrier] <= 1'b0;
    end
  end

  always_ff @(posedge clk_fh) begin
    if (write_prb) begin
      last_timestamp[packet_carrier] <= timestamp_q;
    end
  end

  // Assemble the entry, payload bytes past the PRB length reading zero
  assign write_valid = write_prb;
  assign write_carrier = packet_carrier;

  for (genvar index = 0; index < 30; index++) begin : g_payload
    if (index < 24) begin : g_always
      assign write_entry[8 * index +: 8] = window[index + 1];
    end else if (index < 27) begin : g_wide
      assign write_entry[8 * index +: 8] = (section_format == 2'd1 || section_format == 2'd2) ? window[index + 1] : 8'h00;
    end else begin : g_widest
      assign write_entry[8 * index +: 8] = (section_format == 2'd2) ? window[index + 1] : 8'h00;
    end
  end

  assign write_entry[243:240] = window[0][3:0];
  assign write_entry[245:244] = section_format;
  assign write_entry[254:246] = prb_index[8:0];
  assign write_entry[255] = sos;

  // Count PRBs and packets
  always_ff @(posedge clk_fh) begin
    if (!fh_rst_n) begin
      prb_written_count <= '0;
      prb_dropped_count <= '0;
      prb_discarded_count <= '0;
      packet_dropped_count <= '0;
    end else begin
      prb_written_count <= prb_written_count + 16'(write_prb);
      prb_dropped_count <= prb_dropped_count + 16'(drop_prb);
      prb_discarded_count <= prb_discarded_count + 16'(discard_prb);
      packet_dropped_count <= packet_dropped_count + 16'(count_packet_drop);
    end
  end

endmodule
