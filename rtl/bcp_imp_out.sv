module bcp_imp_out
  import bcp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [4:0]       lane_valid,
  input  logic [4:0][31:0] lane_data,
  output logic             lane_ok,

  output logic             imp_valid,
  output logic [127:0]     imp_data,
  input  logic             imp_ready,

  output logic             empty
);

  localparam int DEPTH = 32;

  // A lane is approved up to four cycles before it arrives here, five lanes a cycle.
  localparam int RESERVE = 20;

  // Lanes are stored without bits 27:21, which every lane kind leaves 0.
  localparam int WORD_BITS = 25;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [WORD_BITS-1:0] pack(input logic [31:0] lane);
    pack = {lane[31:28], lane[20:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [31:0] unpack(input logic [WORD_BITS-1:0] word);
    unpack = {word[24:21], 7'd0, word[20:0]};
  endfunction

  // lane i of the queue is in bank i mod 4, so a beat reads one row of each bank
  logic [WORD_BITS-1:0] buffer [4][DEPTH/4];
  logic [4:0]           buffer_read;
  logic [4:0]           buffer_write;
  logic [5:0]           buffer_count;
  logic [2:0]           push_count;
  logic [2:0]           store_count;
  logic                 bypass;
  logic [2:0]           pop_count;

  assign lane_ok = buffer_count <= 6'(DEPTH - RESERVE);

  // valid lanes packed to the front, in lane order
  logic [WORD_BITS-1:0] packed_word [5];

  always_comb begin
    logic [2:0] position;
    position = '0;
    for (int place = 0; place < 5; place++) begin
      packed_word[place] = '0;
    end
    for (int lane = 0; lane < 5; lane++) begin
      for (int place = 0; place <= lane; place++) begin
        if (lane_valid[lane] && position == 3'(place)) begin
          packed_word[place] = pack(lane_data[lane]);
        end
      end
      if (lane_valid[lane]) begin
        position = position + 3'd1;
      end
    end
    push_count = position;
  end

  // A single lane that finds the queue and both output registers empty goes straight to the pin register.
  // The test leaves imp_ready out, so that it still reaches only the two output registers.
  assign bypass = push_count == 3'd1 && buffer_count == '0 && !out_valid && !skid_valid;
  assign store_count = bypass ? 3'd0 : push_count;

  // Each bank takes at most one lane of the first four places, and the bank of the first place also
  // takes the fifth, one row further on. Every bank keeps the row of its next place in a register, to
  // keep an adder off the path from the write pointer.
  logic                 bank_push [4];
  logic                 bank_fifth [4];
  logic [2:0]           bank_row [4];
  logic [WORD_BITS-1:0] bank_push_word [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] place;
      place = 2'(bank) - buffer_write[1:0];
      bank_push[bank] = 3'(place) < store_count;
      bank_fifth[bank] = store_count == 3'd5 && place == 2'd0;
      bank_push_word[bank] = packed_word[3'(place)];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_row[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_row[bank] <= bank_row[bank] + 3'(bank_push[bank]) + 3'(bank_fifth[bank]);
      end
    end
  end

  // queue entries, one clock gate each
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar row = 0; row < DEPTH / 4; row++) begin : g_row
      logic                 buffer_enable;
      logic                 buffer_clock;
      logic [WORD_BITS-1:0] entry;

      assign buffer_enable = (bank_push[bank] && bank_row[bank] == 3'(row))
                             || (bank_fifth[bank] && bank_row[bank] + 3'd1 == 3'(row));

      bcp_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (buffer_enable),
        .test_enable (scan_en),
        .gclk        (buffer_clock)
      );

      always_ff @(posedge buffer_clock) begin
        if (bank_push[bank] && bank_row[bank] == 3'(row)) begin
          entry <= bank_push_word[bank];
        end else begin
          entry <= packed_word[4];
        end
      end

      assign buffer[bank][row] = entry;
    end
  end

  logic [WORD_BITS-1:0] bank_word [4];
  logic [WORD_BITS-1:0] lane_word [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] lane;
      logic [2:0] row;
      lane = 2'(bank) - buffer_read[1:0];
      row = 3'((buffer_read + 5'(lane)) >> 2);
      bank_word[bank] = buffer[bank][row];
    end
    for (int lane = 0; lane < 4; lane++) begin
      logic [1:0] bank;
      bank = buffer_read[1:0] + 2'(lane);
      lane_word[lane] = bank_word[bank];
    end
  end

  // next beat: a marker or an error alone, otherwise up to four lanes in order
  logic                     beat_valid;
  logic [4*WORD_BITS-1:0]   beat_data;
  logic                     upstream_ready;

  always_comb begin
    logic stop;
    beat_valid = buffer_count != '0;
    beat_data = '0;
    pop_count = '0;
    stop = 1'b0;
    if (beat_valid) begin
      beat_data[WORD_BITS-1:0] = lane_word[0];
      pop_count = 3'd1;
      stop = lane_word[0][WORD_BITS-1];
      for (int lane = 1; lane < 4; lane++) begin
        if (!stop && 6'(lane) < buffer_count && !lane_word[lane][WORD_BITS-1]) begin
          beat_data[WORD_BITS*lane +: WORD_BITS] = lane_word[lane];
          pop_count = 3'(lane + 1);
        end else begin
          stop = 1'b1;
        end
      end
    end
  end

  // pin register with a skid register, so imp_ready only reaches these two
  logic                   out_valid;
  logic [4*WORD_BITS-1:0] out_data;
  logic                   skid_valid;
  logic [4*WORD_BITS-1:0] skid_data;
  logic                   take;

  assign upstream_ready = !skid_valid;
  assign take = beat_valid && upstream_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_read <= '0;
      buffer_write <= '0;
      buffer_count <= '0;
    end else begin
      buffer_write <= buffer_write + 5'(store_count);
      if (take) begin
        buffer_read <= buffer_read + 5'(pop_count);
      end
      buffer_count <= buffer_count + 6'(store_count) - (take ? 6'(pop_count) : 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!out_valid || imp_ready) begin
      out_valid <= skid_valid || take || bypass;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || imp_ready) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (bypass) begin
        out_data <= (4*WORD_BITS)'(packed_word[0]);
      end else begin
        out_data <= beat_data;
      end
    end
  end

  // skid register
  logic skid_enable;
  logic skid_clock;

  assign skid_enable = out_valid && !imp_ready && take;

  bcp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gclk        (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= beat_data;
  end

  assign imp_valid = out_valid;

  // bits 27:21 of every lane are 0 at the pins
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      imp_data[32*lane +: 32] = unpack(out_data[WORD_BITS*lane +: WORD_BITS]);
    end
  end

  assign empty = buffer_count == '0 && !out_valid && !skid_valid;

endmodule
