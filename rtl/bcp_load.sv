module bcp_load #(
  parameter int RESERVE = 72
) (
  input  logic           clk,
  input  logic           rst_n,

  // load port, registered at the pins
  input  logic           ld_valid,
  input  logic [11:0]    ld_addr,
  input  logic [127:0]   ld_data,
  output logic           ld_ready,

  input  logic           run_request,
  input  logic [4*9-1:0] bank_free,

  // writes into the banks
  output logic [3:0]     clause_write,
  output logic [3:0]     watch_write,
  output logic [7:0]     write_row,
  output logic [127:0]   write_data,

  output logic           load_state,
  output logic           capacity_low,
  output logic           load_error
);

  logic         beat_valid;
  logic [11:0]  beat_addr;
  logic [127:0] beat_data;
  logic         run_pending;
  logic         run_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ld_valid && ld_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_addr <= ld_addr;
    beat_data <= ld_data;
  end

  always_comb begin
    clause_write = '0;
    watch_write = '0;
    if (beat_valid && beat_addr[11:10] == 2'd0) begin
      clause_write[beat_addr[9:8]] = 1'b1;
    end
    if (beat_valid && beat_addr[11:10] == 2'd1) begin
      watch_write[beat_addr[9:8]] = 1'b1;
    end
  end

  assign write_row = beat_addr[7:0];
  assign write_data = beat_data;

  // RUN waits for the beat in the pin register; the free counts settle one cycle after its write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_state <= 1'b1;
      run_pending <= 1'b0;
      run_check <= 1'b0;
      ld_ready <= 1'b0;
      capacity_low <= 1'b0;
      load_error <= 1'b0;
    end else begin
      ld_ready <= load_state && !run_pending && !run_request;
      if (load_state && run_request) begin
        run_pending <= 1'b1;
      end
      if (run_pending && !beat_valid && !(ld_valid && ld_ready)) begin
        run_pending <= 1'b0;
        run_check <= 1'b1;
      end
      if (run_check) begin
        run_check <= 1'b0;
        load_state <= 1'b0;
        for (int bank = 0; bank < 4; bank++) begin
          if (bank_free[9*bank +: 9] < 9'(RESERVE)) begin
            capacity_low <= 1'b1;
          end
        end
      end
      if (beat_valid && beat_addr[11]) begin
        load_error <= 1'b1;
      end
    end
  end

endmodule
