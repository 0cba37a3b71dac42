module bcp_fetch_xbar
  import bcp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // walker request registers
  input  logic [3:0]             walker_valid,
  input  clause_request_t [3:0]  walker_request,
  output logic [3:0]             walker_ready,

  // clause bank queues
  output logic [3:0]             bank_valid,
  output clause_request_t [3:0]  bank_request,
  output logic [3:0][1:0]        bank_source,
  input  logic [3:0]             bank_fetch_ready,
  input  logic [3:0]             bank_command_ready,

  // rows from the bank output registers to the walker input registers
  input  logic [3:0]             row_valid,
  input  logic [3:0][1:0]        row_walker,
  input  logic [3:0][TAG_BITS-1:0] row_tag,
  input  logic [3:0][ROW_BITS-1:0] row_data,
  output logic [3:0]             row_taken,
  output logic [3:0]             walker_row_valid,
  output logic [3:0][TAG_BITS-1:0] walker_row_tag,
  output logic [3:0][ROW_BITS-1:0] walker_row_data
);

  logic [3:0][1:0] request_turn;
  logic [3:0][1:0] row_turn;
  logic [3:0][3:0] request_grant;
  logic [3:0][3:0] row_grant;

  // requests: round robin per bank
  always_comb begin
    request_grant = '0;
    for (int bank = 0; bank < 4; bank++) begin
      logic found;
      found = 1'b0;
      for (int step = 0; step < 4; step++) begin
        logic [1:0] walker;
        walker = request_turn[bank] + 2'(step);
        if (!found && walker_valid[walker] && walker_request[walker].bank == 2'(bank)
            && (walker_request[walker].kind == CLAUSE_FETCH ? bank_fetch_ready[bank] : bank_command_ready[bank])) begin
          found = 1'b1;
          request_grant[bank][walker] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    walker_ready = '0;
    bank_valid = '0;
    bank_request = '0;
    bank_source = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int walker = 0; walker < 4; walker++) begin
        if (request_grant[bank][walker]) begin
          walker_ready[walker] = 1'b1;
          bank_valid[bank] = 1'b1;
          bank_request[bank] = walker_request[walker];
          bank_source[bank] = 2'(walker);
        end
      end
    end
  end

  // rows: round robin per walker
  always_comb begin
    row_grant = '0;
    for (int walker = 0; walker < 4; walker++) begin
      logic found;
      found = 1'b0;
      for (int step = 0; step < 4; step++) begin
        logic [1:0] bank;
        bank = row_turn[walker] + 2'(step);
        if (!found && row_valid[bank] && row_walker[bank] == 2'(walker)) begin
          found = 1'b1;
          row_grant[walker][bank] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    row_taken = '0;
    walker_row_valid = '0;
    walker_row_tag = '0;
    walker_row_data = '0;
    for (int walker = 0; walker < 4; walker++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (row_grant[walker][bank]) begin
          row_taken[bank] = 1'b1;
          walker_row_valid[walker] = 1'b1;
          walker_row_tag[walker] = row_tag[bank];
          walker_row_data[walker] = row_data[bank];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_turn <= '0;
      row_turn <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int walker = 0; walker < 4; walker++) begin
          if (request_grant[bank][walker]) begin
            request_turn[bank] <= 2'(walker + 1);
          end
          if (row_grant[walker][bank]) begin
            row_turn[walker] <= 2'(bank + 1);
          end
        end
      end
    end
  end

endmodule
