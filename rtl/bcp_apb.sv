module bcp_apb (
  input  logic        pclk,
  input  logic        presetn,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:2] paddr,
  input  logic [1:0]  pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        core_rst_n,
  input  logic        test_mode,

  output logic        apb_request,
  output logic [9:0]  apb_addr,
  output logic        apb_write,
  output logic [1:0]  apb_wdata,
  input  logic        apb_acknowledge,
  input  logic [31:0] apb_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    SEND
  } state_t;

  state_t      state;
  logic        acknowledge;
  logic        core_ready;
  logic        access;
  logic        ready_q;
  logic        error_q;
  logic        read_valid;
  logic [31:0] read_data;

  // clk domain into pclk
  bcp_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (pclk),
    .d   (apb_acknowledge),
    .q   (acknowledge)
  );

  // A core reset must reach an access already in flight, so the pclk copy is asserted asynchronously.
  bcp_reset_sync u_core_ready_sync (
    .clk       (pclk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_ready)
  );

  assign access = psel && penable && !ready_q;

  // A new request waits in WAIT until the clk side has lowered its acknowledge, which also covers an access abandoned by presetn.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      state <= IDLE;
      apb_request <= 1'b0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      read_valid <= 1'b0;
      case (state)
        IDLE: begin
          // core in reset: error at once
          if (access && !core_ready) begin
            ready_q <= 1'b1;
            error_q <= 1'b1;
          end else if (access) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!core_ready) begin
            ready_q <= 1'b1;
            error_q <= 1'b1;
            state <= IDLE;
          end else if (!acknowledge) begin
            apb_request <= 1'b1;
            state <= SEND;
          end
        end
        default: begin  // send
          if (!core_ready) begin
            apb_request <= 1'b0;
            ready_q <= 1'b1;
            error_q <= 1'b1;
            state <= IDLE;
          end else if (acknowledge) begin
            apb_request <= 1'b0;
            ready_q <= 1'b1;
            read_valid <= !apb_write;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Request fields have no reset, so presetn never changes them under a request that the clk side may still be taking.
  always_ff @(posedge pclk) begin
    if (state == IDLE && access) begin
      apb_addr <= paddr;
      apb_write <= pwrite;
      apb_wdata <= pwdata;
    end
  end

  // read data held by the clk side while the acknowledge is up
  always_ff @(posedge pclk) begin
    if (state == SEND && acknowledge) begin
      read_data <= apb_rdata;
    end
  end

  assign pready = ready_q && presetn;
  assign pslverr = error_q && presetn;
  assign prdata = read_valid ? read_data : 32'h0;

endmodule
