module bcp_clause_bank
  import bcp_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // load port
  input  logic            load_valid,
  input  logic [7:0]      load_row,
  input  logic [127:0]    load_data,

  // requests from the fetch crossbar
  input  logic            request_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  clause_request_t request,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]      request_source,
  output logic            fetch_ready,
  output logic            command_ready,

  // rows back to the walkers
  output logic            response_valid,
  output logic [1:0]      response_walker,
  output logic [TAG_BITS-1:0] response_tag,
  output logic [ROW_BITS-1:0] response_row,
  input  logic            response_taken,

  output logic            idle
);

  localparam int LOCKS = 8;

  logic [127:0] read_data;
  logic         memory_enable;
  logic         memory_write;
  logic [7:0]   memory_address;
  logic [127:0] memory_wdata;

  bcp_sram_256x128 u_memory (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (memory_enable),
    .we      (memory_write),
    .addr    (memory_address),
    .wdata   (memory_wdata),
    .rdata   (read_data)
  );

  // fetch queue, either entry may go first
  logic                fetch_valid [2];
  logic [7:0]          fetch_row [2];
  logic [1:0]          fetch_walker [2];
  logic [TAG_BITS-1:0] fetch_tag [2];
  logic                fetch_push;
  logic                fetch_issue;
  logic                fetch_pick;

  assign fetch_ready = !fetch_valid[0] || !fetch_valid[1];
  assign fetch_push = request_valid && request.kind == CLAUSE_FETCH && fetch_ready;

  // command queue, in order
  logic [1:0] command_kind [2];
  logic [7:0] command_row [2];
  logic       command_watch [2];
  logic [3:0] command_candidate [2];
  logic [1:0] command_count;
  logic       command_push;
  logic       command_pop;

  assign command_ready = command_count < 2'd2;
  assign command_push = request_valid && request.kind != CLAUSE_FETCH && command_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_count <= '0;
    end else begin
      command_count <= command_count + 2'(command_push) - 2'(command_pop);
    end
  end

  // command entry gates
  logic [1:0] command_enable;
  logic [1:0] command_clock;
  logic       command_push_front;

  assign command_push_front = command_count == 2'd0 || (command_count == 2'd1 && command_pop);
  assign command_enable[0] = command_pop || (command_push && command_push_front);
  assign command_enable[1] = command_push && !command_push_front;

  for (genvar entry = 0; entry < 2; entry++) begin : g_command
    logic [1:0] kind;
    logic [7:0] row;
    logic       watch;
    logic [3:0] candidate;

    bcp_clock_gate u_command_gate (
      .clk         (clk),
      .enable      (command_enable[entry]),
      .test_enable (scan_en),
      .gclk        (command_clock[entry])
    );

    if (entry == 0) begin : g_front
      always_ff @(posedge command_clock[entry]) begin
        if (command_push && command_push_front) begin
          kind <= request.kind;
          row <= request.row;
          watch <= request.watch;
          candidate <= request.candidate;
        end else begin
          kind <= command_kind[1];
          row <= command_row[1];
          watch <= command_watch[1];
          candidate <= command_candidate[1];
        end
      end
    end else begin : g_back
      always_ff @(posedge command_clock[entry]) begin
        kind <= request.kind;
        row <= request.row;
        watch <= request.watch;
        candidate <= request.candidate;
      end
    end

    assign command_kind[entry] = kind;
    assign command_row[entry] = row;
    assign command_watch[entry] = watch;
    assign command_candidate[entry] = candidate;
  end

  // locks on rows being worked on by a walker
  logic [LOCKS-1:0] lock_valid;
  logic [7:0]       lock_row [LOCKS];
  logic             lock_full;
  logic             lock_release;
  logic [7:0]       release_row;
  logic [LOCKS-1:0] lock_free_one;

  always_comb begin
    lock_full = &lock_valid;
    lock_free_one = '0;
    for (int index = LOCKS - 1; index >= 0; index--) begin
      if (!lock_valid[index]) begin
        lock_free_one = '0;
        lock_free_one[index] = 1'b1;
      end
    end
  end

  function automatic logic locked(input logic [7:0] row, input logic [LOCKS-1:0] valid, input logic [7:0] rows [LOCKS]);
    locked = 1'b0;
    for (int index = 0; index < LOCKS; index++) begin
      if (valid[index] && rows[index] == row) begin
        locked = 1'b1;
      end
    end
  endfunction

  // output queue of rows
  logic                output_valid [2];
  logic [1:0]          output_walker [2];
  logic [TAG_BITS-1:0] output_tag [2];
  logic [ROW_BITS-1:0] output_row [2];
  logic                read_pending;
  logic [1:0]          read_walker;
  logic [TAG_BITS-1:0] read_tag;
  logic [1:0]          output_used;

  assign output_used = 2'(output_valid[0]) + 2'(output_valid[1]) + 2'(read_pending);

  // port: load, then a swap burst, then a fetch read
  logic       swap_active;
  logic [7:0] swap_row;
  logic       swap_watch;
  logic [3:0] swap_candidate;
  logic       swap_start;
  logic       unlock_now;
  logic       fetch_ok [2];

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      fetch_ok[index] = fetch_valid[index] && !locked(fetch_row[index], lock_valid, lock_row);
    end
  end

  assign swap_start = !load_valid && !swap_active && command_count != 2'd0 && command_kind[0] == CLAUSE_SWAP;
  assign fetch_issue = !load_valid && !swap_active && !swap_start && !lock_full && output_used < 2'd2
                       && (fetch_ok[0] || fetch_ok[1]);
  assign fetch_pick = !fetch_ok[0];
  assign unlock_now = !swap_active && command_count != 2'd0 && command_kind[0] == CLAUSE_UNLOCK;
  assign command_pop = swap_start || unlock_now;
  assign lock_release = swap_active || unlock_now;
  assign release_row = swap_active ? swap_row : command_row[0];

  function automatic logic [127:0] swap_slots(input logic [127:0] row, input logic watch, input logic [3:0] candidate);
    logic [10:0] watched;
    logic [10:0] other;
    watched = watch ? row[21:11] : row[10:0];
    other = '0;
    for (int slot = 2; slot < 11; slot++) begin
      if (candidate == 4'(slot)) begin
        other = row[11*slot +: 11];
      end
    end
    swap_slots = row;
    if (watch) begin
      swap_slots[21:11] = other;
    end else begin
      swap_slots[10:0] = other;
    end
    for (int slot = 2; slot < 11; slot++) begin
      if (candidate == 4'(slot)) begin
        swap_slots[11*slot +: 11] = watched;
      end
    end
  endfunction

  always_comb begin
    memory_enable = 1'b0;
    memory_write = 1'b0;
    memory_address = '0;
    memory_wdata = '0;
    if (load_valid) begin
      memory_enable = 1'b1;
      memory_write = 1'b1;
      memory_address = load_row;
      memory_wdata = load_data;
    end else if (swap_active) begin
      memory_enable = 1'b1;
      memory_write = 1'b1;
      memory_address = swap_row;
      memory_wdata = swap_slots(read_data, swap_watch, swap_candidate);
    end else if (swap_start) begin
      memory_enable = 1'b1;
      memory_address = command_row[0];
    end else if (fetch_issue) begin
      memory_enable = 1'b1;
      memory_address = fetch_row[fetch_pick];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_active <= 1'b0;
    end else begin
      swap_active <= swap_start;
    end
  end

  logic swap_enable;
  logic swap_clock;

  assign swap_enable = swap_start;

  bcp_clock_gate u_swap_gate (
    .clk         (clk),
    .enable      (swap_enable),
    .test_enable (scan_en),
    .gclk        (swap_clock)
  );

  always_ff @(posedge swap_clock) begin
    swap_row <= command_row[0];
    swap_watch <= command_watch[0];
    swap_candidate <= command_candidate[0];
  end

  // fetch queue and locks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid[0] <= 1'b0;
      fetch_valid[1] <= 1'b0;
      lock_valid <= '0;
    end else begin
      if (fetch_issue) begin
        fetch_valid[fetch_pick] <= 1'b0;
      end
      if (fetch_push) begin
        if (!fetch_valid[0] || (fetch_issue && !fetch_pick)) begin
          fetch_valid[0] <= 1'b1;
        end else begin
          fetch_valid[1] <= 1'b1;
        end
      end
      for (int index = 0; index < LOCKS; index++) begin
        if (lock_release && lock_valid[index] && lock_row[index] == release_row) begin
          lock_valid[index] <= 1'b0;
        end
        if (fetch_issue && lock_free_one[index]) begin
          lock_valid[index] <= 1'b1;
        end
      end
    end
  end

  // fetch entry gates
  logic [1:0] fetch_enable;
  logic [1:0] fetch_clock;
  logic       fetch_push_front;

  assign fetch_push_front = !fetch_valid[0] || (fetch_issue && !fetch_pick);
  assign fetch_enable[0] = fetch_push && fetch_push_front;
  assign fetch_enable[1] = fetch_push && !fetch_push_front;

  for (genvar entry = 0; entry < 2; entry++) begin : g_fetch
    logic [7:0]          row;
    logic [1:0]          walker;
    logic [TAG_BITS-1:0] tag;

    bcp_clock_gate u_fetch_gate (
      .clk         (clk),
      .enable      (fetch_enable[entry]),
      .test_enable (scan_en),
      .gclk        (fetch_clock[entry])
    );

    if (entry == 0) begin : g_front
      always_ff @(posedge fetch_clock[entry]) begin
        row <= request.row;
        walker <= request_source;
        tag <= request.tag;
      end
    end else begin : g_back
      always_ff @(posedge fetch_clock[entry]) begin
        row <= request.row;
        walker <= request_source;
        tag <= request.tag;
      end
    end

    assign fetch_row[entry] = row;
    assign fetch_walker[entry] = walker;
    assign fetch_tag[entry] = tag;
  end

  // lock row gates
  for (genvar index = 0; index < LOCKS; index++) begin : g_lock
    logic       lock_enable;
    logic       lock_clock;
    logic [7:0] row;

    assign lock_enable = fetch_issue && lock_free_one[index];

    bcp_clock_gate u_lock_gate (
      .clk         (clk),
      .enable      (lock_enable),
      .test_enable (scan_en),
      .gclk        (lock_clock)
    );

    always_ff @(posedge lock_clock) begin
      row <= fetch_row[fetch_pick];
    end

    assign lock_row[index] = row;
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      read_walker <= fetch_walker[fetch_pick];
      read_tag <= fetch_tag[fetch_pick];
    end
  end

  // rows read in the cycle before go to the output queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      output_valid[0] <= 1'b0;
      output_valid[1] <= 1'b0;
    end else begin
      read_pending <= fetch_issue;
      if (response_taken) begin
        output_valid[0] <= output_valid[1] || read_pending;
        output_valid[1] <= output_valid[1] && read_pending;
      end else if (read_pending) begin
        if (output_valid[0]) begin
          output_valid[1] <= 1'b1;
        end else begin
          output_valid[0] <= 1'b1;
        end
      end
    end
  end

  // output entry gates
  logic [1:0] output_enable;
  logic [1:0] output_clock;

  assign output_enable[0] = response_taken || (read_pending && !output_valid[0]);
  assign output_enable[1] = (response_taken && output_valid[1]) || (!response_taken && read_pending && output_valid[0]);

  for (genvar entry = 0; entry < 2; entry++) begin : g_output
    logic [1:0]          walker;
    logic [TAG_BITS-1:0] tag;
    logic [ROW_BITS-1:0] row;

    bcp_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (output_enable[entry]),
      .test_enable (scan_en),
      .gclk        (output_clock[entry])
    );

    // A take with no read pending loads the stale SRAM output into an entry that it leaves empty.
    if (entry == 0) begin : g_front
      always_ff @(posedge output_clock[entry]) begin
        if (response_taken) begin
          if (output_valid[1]) begin
            walker <= output_walker[1];
            tag <= output_tag[1];
            row <= output_row[1];
          end else begin
            walker <= read_walker;
            tag <= read_tag;
            row <= read_data[ROW_BITS-1:0];
          end
        end else begin
          walker <= read_walker;
          tag <= read_tag;
          row <= read_data[ROW_BITS-1:0];
        end
      end
    end else begin : g_back
      always_ff @(posedge output_clock[entry]) begin
        walker <= read_walker;
        tag <= read_tag;
        row <= read_data[ROW_BITS-1:0];
      end
    end

    assign output_walker[entry] = walker;
    assign output_tag[entry] = tag;
    assign output_row[entry] = row;
  end

  assign response_valid = output_valid[0];
  assign response_walker = output_walker[0];
  assign response_tag = output_tag[0];
  assign response_row = output_row[0];

  assign idle = !fetch_valid[0] && !fetch_valid[1] && command_count == 2'd0 && !swap_active
                && lock_valid == '0 && !read_pending && !output_valid[0];

endmodule
