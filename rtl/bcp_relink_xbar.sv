module bcp_relink_xbar
  import bcp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // walker insert registers
  input  logic [3:0]             walker_valid,
  input  insert_request_t [3:0]  walker_insert,
  output logic [3:0]             walker_ready,

  // watch bank insert queues
  output logic [3:0]             bank_valid,
  output insert_request_t [3:0]  bank_insert,
  output logic [3:0][1:0]        bank_source,
  input  logic [3:0]             bank_ready,

  // outcomes from the bank response registers, to every walker
  input  logic [3:0]             response_valid,
  input  logic [3:0][1:0]        response_walker,
  input  logic [3:0][TAG_BITS-1:0] response_tag,
  input  logic [3:0][1:0]        response_outcome,
  output logic [3:0][3:0]        walker_response_valid,
  output logic [3:0][TAG_BITS-1:0] walker_response_tag,
  output logic [3:0][1:0]        walker_response_outcome
);

  logic [3:0][1:0] turn;
  logic [3:0][3:0] grant;

  always_comb begin
    grant = '0;
    for (int bank = 0; bank < 4; bank++) begin
      logic found;
      found = 1'b0;
      for (int step = 0; step < 4; step++) begin
        logic [1:0] walker;
        walker = turn[bank] + 2'(step);
        if (!found && bank_ready[bank] && walker_valid[walker] && walker_insert[walker].bank == 2'(bank)) begin
          found = 1'b1;
          grant[bank][walker] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    walker_ready = '0;
    bank_valid = '0;
    bank_insert = '0;
    bank_source = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int walker = 0; walker < 4; walker++) begin
        if (grant[bank][walker]) begin
          walker_ready[walker] = 1'b1;
          bank_valid[bank] = 1'b1;
          bank_insert[bank] = walker_insert[walker];
          bank_source[bank] = 2'(walker);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int walker = 0; walker < 4; walker++) begin
          if (grant[bank][walker]) begin
            turn[bank] <= 2'(walker + 1);
          end
        end
      end
    end
  end

  // walker w takes bank b's outcome when it names w; the tags and outcomes are shared
  always_comb begin
    for (int walker = 0; walker < 4; walker++) begin
      for (int bank = 0; bank < 4; bank++) begin
        walker_response_valid[walker][bank] = response_valid[bank] && response_walker[bank] == 2'(walker);
      end
    end
    walker_response_tag = response_tag;
    walker_response_outcome = response_outcome;
  end

endmodule
