module bcp_handback_queue
  import bcp_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      scan_en,

  input  logic      push,
  input  handback_t push_entry,
  input  logic      pop,

  output logic      first_valid,
  output handback_t first,
  output logic [$clog2(HANDBACK_DEPTH):0] count
);

  localparam int WORD_BITS = $clog2(HANDBACK_DEPTH);
  localparam int ENTRY_BITS = $bits(handback_t);

  // front registers, oldest first
  logic      front_valid [2];
  handback_t front_entry [2];

  // pushes waiting for the port, oldest first
  logic [1:0] buffer_count;
  handback_t  buffer_entry [2];

  // sram words between the pointers, and the word read in the last cycle
  logic [WORD_BITS-1:0] read_pointer;
  logic [WORD_BITS-1:0] write_pointer;
  logic [WORD_BITS:0]   stored_count;
  logic                 read_pending;
  logic [45:0]          read_data;

  assign first_valid = front_valid[0];
  assign first = front_entry[0];

  // what stays in front after a take or keep
  logic      kept_valid [2];
  handback_t kept_entry [2];
  logic [1:0] kept_count;

  always_comb begin
    if (pop) begin
      kept_valid[0] = front_valid[1];
      kept_entry[0] = front_entry[1];
      kept_valid[1] = 1'b0;
      kept_entry[1] = front_entry[1];
    end else begin
      kept_valid[0] = front_valid[0];
      kept_entry[0] = front_entry[0];
      kept_valid[1] = front_valid[1];
      kept_entry[1] = front_entry[1];
    end
    kept_count = 2'(kept_valid[0]) + 2'(kept_valid[1]);
  end

  // refill in age order: read data, then the buffer and a new push while the sram holds nothing older
  logic      forward;
  logic      bypass;
  logic      next_valid [2];
  handback_t next_entry [2];
  logic [1:0] next_count;

  always_comb begin
    next_valid = kept_valid;
    next_entry = kept_entry;
    next_count = kept_count;
    forward = 1'b0;
    bypass = 1'b0;
    if (read_pending) begin
      next_valid[next_count[0]] = 1'b1;
      next_entry[next_count[0]] = handback_t'(read_data[ENTRY_BITS-1:0]);
      next_count = next_count + 2'd1;
    end
    if (next_count != 2'd2 && stored_count == '0 && buffer_count != 2'd0) begin
      forward = 1'b1;
      next_valid[next_count[0]] = 1'b1;
      next_entry[next_count[0]] = buffer_entry[0];
      next_count = next_count + 2'd1;
    end
    if (push && next_count != 2'd2 && stored_count == '0 && !read_pending && buffer_count == 2'd0) begin
      bypass = 1'b1;
      next_valid[next_count[0]] = 1'b1;
      next_entry[next_count[0]] = push_entry;
      next_count = next_count + 2'd1;
    end
  end

  // port: reads first, unless a push meets a full buffer
  logic buffer_push;
  logic buffer_full_push;
  logic read_issue;
  logic write_issue;

  assign buffer_push = push && !bypass;
  assign buffer_full_push = buffer_push && buffer_count == 2'd2 && !forward;
  assign read_issue = stored_count != '0 && next_count != 2'd2 && !buffer_full_push;
  assign write_issue = buffer_count != 2'd0 && !forward && !read_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid[0] <= 1'b0;
      front_valid[1] <= 1'b0;
      buffer_count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      stored_count <= '0;
      read_pending <= 1'b0;
      count <= '0;
    end else begin
      front_valid <= next_valid;
      buffer_count <= buffer_count + 2'(buffer_push) - 2'(forward || write_issue);
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (write_issue) begin
        write_pointer <= write_pointer + 1'b1;
      end
      stored_count <= stored_count + (WORD_BITS+1)'(write_issue) - (WORD_BITS+1)'(read_issue);
      read_pending <= read_issue;
      count <= count + ($clog2(HANDBACK_DEPTH)+1)'(push) - ($clog2(HANDBACK_DEPTH)+1)'(pop);
    end
  end

  // front data, loaded only where a place changes
  logic front_enable;
  logic front_clock;

  assign front_enable = pop || read_pending || forward || bypass;

  bcp_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_enable),
    .test_enable (scan_en),
    .gclk        (front_clock)
  );

  always_ff @(posedge front_clock) begin
    front_entry <= next_entry;
  end

  // write buffer data
  logic buffer_enable;
  logic buffer_clock;

  assign buffer_enable = buffer_push || forward || write_issue;

  bcp_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_enable),
    .test_enable (scan_en),
    .gclk        (buffer_clock)
  );

  logic [1:0] buffer_left;

  assign buffer_left = buffer_count - 2'(forward || write_issue);

  always_ff @(posedge buffer_clock) begin
    if (forward || write_issue) begin
      buffer_entry[0] <= buffer_entry[1];
    end
    if (buffer_push) begin
      buffer_entry[buffer_left[0]] <= push_entry;
    end
  end

  // the chip enable stays low in reset, so the macro never sees an unknown address
  logic ram_enable;

  assign ram_enable = rst_n && (read_issue || write_issue);

  bcp_sram_32x46 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_enable),
    .we      (write_issue),
    .addr    (write_issue ? write_pointer : read_pointer),
    .wdata   (46'(buffer_entry[0])),
    .rdata   (read_data)
  );

endmodule
