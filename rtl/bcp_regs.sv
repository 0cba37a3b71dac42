module bcp_regs #(
  parameter int NUM_VARS = 640,
  parameter int HEAD_ROWS = 46
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          apb_request,
  input  logic [9:0]    apb_addr,
  input  logic          apb_write,
  input  logic [1:0]    apb_wdata,
  output logic          apb_acknowledge,
  output logic [31:0]   apb_rdata,

  output logic          run_request,

  input  logic          status_load,
  input  logic          status_running,
  input  logic          status_quiescent,
  input  logic          status_error,
  input  logic          status_capacity_low,
  input  logic          status_load_error,

  input  logic [3:0]    visit_inc,
  input  logic [3:0]    skip_inc,
  input  logic [3:0]    relink_inc,
  input  logic [3:0]    handback_inc,
  input  logic [2:0]    implied_count,
  input  logic [2:0]    conflict_count,
  input  logic [2:0]    dropped_count,
  input  logic [2:0]    deferred_count,
  input  logic          command_inc,
  input  logic          bad_command_inc,
  input  logic [4*9-1:0] bank_free
);

  localparam int COUNTERS = 15;
  localparam int VISITS = 0;
  localparam int SKIPS = 1;
  localparam int RELINKS = 2;
  localparam int IMPLIED = 3;
  localparam int CONFLICTS = 4;
  localparam int DROPPED = 5;
  localparam int DEFERRED = 6;
  localparam int HANDBACKS = 7;
  localparam int COMMANDS = 8;
  localparam int BAD_COMMANDS = 9;
  localparam int BUSY_CYCLES = 10;
  localparam int BANK_VISITS = 11;

  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_CONFIG = 10'h002;
  localparam logic [9:0] ADDR_COUNTERS = 10'h004;
  localparam logic [9:0] ADDR_BANK_VISITS = 10'h010;
  localparam logic [9:0] ADDR_BANK_FREE = 10'h014;

  function automatic logic [2:0] ones(input logic [3:0] bits);
    ones = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // request from the pclk domain
  logic       request;
  logic       armed;
  logic       pending;
  logic       serve;
  logic [9:0] access_addr;
  logic       access_write;
  logic [1:0] access_wdata;

  bcp_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (apb_request),
    .q   (request)
  );

  // A request still up from before a core reset is not served: the clk side waits for it to drop first.
  assign serve = request && armed && !pending && !apb_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      pending <= 1'b0;
      apb_acknowledge <= 1'b0;
    end else begin
      if (!request) begin
        armed <= 1'b1;
      end
      pending <= serve;
      if (pending) begin
        apb_acknowledge <= 1'b1;
      end else if (!request) begin
        apb_acknowledge <= 1'b0;
      end
    end
  end

  // fields held by the pclk side while the request is up
  logic access_enable;
  logic access_clock;

  assign access_enable = serve;

  bcp_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gclk        (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_addr <= apb_addr;
    access_write <= apb_write;
    access_wdata <= apb_wdata;
  end

  // control writes
  logic ctrl_write;
  logic clear;

  assign ctrl_write = pending && access_write && access_addr == ADDR_CTRL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_request <= 1'b0;
      clear <= 1'b0;
    end else begin
      run_request <= ctrl_write && access_wdata[0];
      clear <= ctrl_write && access_wdata[1];
    end
  end

  // core inputs registered
  logic [3:0]     visit_q;
  logic [3:0]     skip_q;
  logic [3:0]     relink_q;
  logic [3:0]     handback_q;
  logic [2:0]     implied_q;
  logic [2:0]     conflict_q;
  logic [2:0]     dropped_q;
  logic [2:0]     deferred_q;
  logic           command_q;
  logic           bad_command_q;
  logic           busy_q;
  logic           clear_q;
  logic [4*9-1:0] bank_free_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_q <= '0;
      skip_q <= '0;
      relink_q <= '0;
      handback_q <= '0;
      implied_q <= '0;
      conflict_q <= '0;
      dropped_q <= '0;
      deferred_q <= '0;
      command_q <= 1'b0;
      bad_command_q <= 1'b0;
      busy_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      visit_q <= visit_inc;
      skip_q <= skip_inc;
      relink_q <= relink_inc;
      handback_q <= handback_inc;
      implied_q <= implied_count;
      conflict_q <= conflict_count;
      dropped_q <= dropped_count;
      deferred_q <= deferred_count;
      command_q <= command_inc;
      bad_command_q <= bad_command_inc;
      busy_q <= status_running && !status_quiescent;
      clear_q <= clear;
    end
  end

  // no reset, so the fewest-free tracking never sees a cleared copy
  always_ff @(posedge clk) begin
    bank_free_q <= bank_free;
  end

  // counters
  logic [2:0]  increment [COUNTERS];
  logic [31:0] count [COUNTERS];

  always_comb begin
    increment[VISITS] = ones(visit_q);
    increment[SKIPS] = ones(skip_q);
    increment[RELINKS] = ones(relink_q);
    increment[IMPLIED] = implied_q;
    increment[CONFLICTS] = conflict_q;
    increment[DROPPED] = dropped_q;
    increment[DEFERRED] = deferred_q;
    increment[HANDBACKS] = ones(handback_q);
    increment[COMMANDS] = 3'(command_q);
    increment[BAD_COMMANDS] = 3'(bad_command_q);
    increment[BUSY_CYCLES] = 3'(busy_q);
    for (int bank = 0; bank < 4; bank++) begin
      increment[BANK_VISITS + bank] = 3'(visit_q[bank]);
    end
  end

  // The clear is delayed with the increments, so an event in the cycle of the clear write is not counted.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_count
    logic        count_enable;
    logic        count_clock;
    logic [31:0] counter;

    assign count_enable = !rst_n || clear_q || increment[index] != '0;

    bcp_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_enable),
      .test_enable (scan_en),
      .gclk        (count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (!rst_n || clear_q) begin
        counter <= '0;
      end else begin
        counter <= counter + 32'(increment[index]);
      end
    end

    assign count[index] = counter;
  end

  // fewest free entries since RUN
  logic [8:0] free_now [4];
  logic [8:0] free_least [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      free_now[bank] = bank_free_q[9*bank +: 9];
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_least
    logic       least_enable;
    logic       least_clock;
    logic [8:0] least;

    assign least_enable = !rst_n || run_request || free_now[bank] < free_least[bank];

    bcp_clock_gate u_least_gate (
      .clk         (clk),
      .enable      (least_enable),
      .test_enable (scan_en),
      .gclk        (least_clock)
    );

    always_ff @(posedge least_clock) begin
      if (!rst_n) begin
        least <= '1;
      end else begin
        least <= free_now[bank];
      end
    end

    assign free_least[bank] = least;
  end

  // status
  logic [5:0] status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status[0] <= status_load;
      status[1] <= status_running;
      status[2] <= status_quiescent;
      status[3] <= status[3] || status_error;
      status[4] <= status[4] || status_capacity_low;
      status[5] <= status[5] || status_load_error;
    end
  end

  // read data, held while the acknowledge is up
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (access_addr == ADDR_STATUS) begin
      read_value = 32'(status);
    end
    if (access_addr == ADDR_CONFIG) begin
      read_value[10:0] = 11'(NUM_VARS);
      read_value[23:16] = 8'(HEAD_ROWS);
    end
    for (int index = 0; index <= BUSY_CYCLES; index++) begin
      if (access_addr == ADDR_COUNTERS + 10'(index)) begin
        read_value = count[index];
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (access_addr == ADDR_BANK_VISITS + 10'(bank)) begin
        read_value = count[BANK_VISITS + bank];
      end
      if (access_addr == ADDR_BANK_FREE + 10'(bank)) begin
        read_value[8:0] = free_now[bank];
        read_value[24:16] = free_least[bank];
      end
    end
  end

  logic read_enable;
  logic read_clock;

  assign read_enable = pending;

  bcp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  always_ff @(posedge read_clock) begin
    apb_rdata <= read_value;
  end

endmodule
