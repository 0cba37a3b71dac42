module bcp_handback_queue_tb;
  import bcp_pkg::*;

  localparam int DEPTH = HANDBACK_DEPTH;

  logic clk = 0;
  logic rst_n = 0;
  logic scan_en = 0;
  logic push = 0;
  handback_t push_entry = '0;
  logic pop = 0;
  logic first_valid;
  handback_t first;
  logic [$clog2(HANDBACK_DEPTH):0] count;

  bcp_handback_queue dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (push),
    .push_entry  (push_entry),
    .pop         (pop),
    .first_valid (first_valid),
    .first       (first),
    .count       (count)
  );

  always #0.5 clk = ~clk;

  // reference queue and case state

  handback_t model [$];
  string case_name = "power-on reset";
  bit strict = 0;
  bit pushed_last = 0;
  bit [1:0] push_history = 0;
  bit [1:0] pop_history = 0;
  int cycle = 0;
  int case_cycles;
  int case_pops;
  int case_late;
  int total_pops = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s: cycle %0d: %s", case_name, cycle, reason);
    $finish;
    // the caller is held here, because $finish only ends the run at the end of the time step
    forever @(negedge clk);
  endtask

  function automatic handback_t random_entry();
    logic [63:0] bits = {$urandom, $urandom};
    return bits[$bits(handback_t)-1:0];
  endfunction

  // outputs after the last edge against the reference
  task automatic sample();
    @(negedge clk);
    cycle++;
    case_cycles++;
    if (count !== model.size())
      fail($sformatf("count %0d, reference %0d", count, model.size()));
    if (first_valid === 1'b1) begin
      if (model.size() == 0)
        fail("first_valid with no entry in the reference");
      if (first !== model[0])
        fail($sformatf("first %h, reference %h", first, model[0]));
    end else if (first_valid !== 1'b0) begin
      fail("first_valid unknown");
    end
    // A read delayed by a push into a full write buffer leaves the front empty after the next take, so a late
    // first entry must follow a push two cycles before and a take in the cycle before.
    if (model.size() != 0 && !first_valid) begin
      case_late++;
      if (strict)
        fail($sformatf("first_valid low with %0d entries, a flop queue would have the first ready", model.size()));
      if (!(push_history[1] && pop_history[0]))
        fail($sformatf("first_valid low with %0d entries and no delayed read to explain it", model.size()));
    end
  endtask

  // inputs for the next edge, and the reference after it
  task automatic drive(input bit do_push, input bit do_pop);
    handback_t entry = random_entry();

    if (do_pop && !first_valid)
      fail("bench pops with first_valid low");
    if (do_push && pushed_last)
      fail("bench pushes in two cycles in a row");
    if (do_push && !do_pop && model.size() == DEPTH)
      fail("bench pushes into a full queue");

    push = do_push;
    pop = do_pop;
    push_entry = entry;
    if (do_pop) begin
      void'(model.pop_front());
      case_pops++;
      total_pops++;
    end
    if (do_push)
      model.push_back(entry);
    pushed_last = do_push;
    push_history = {push_history[0], do_push};
    pop_history = {pop_history[0], do_pop};
  endtask

  task automatic tick(input bit do_push, input bit do_pop);
    sample();
    drive(do_push, do_pop);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick(0, 0);
  endtask

  task automatic begin_case(input string name, input bit flop_timing);
    case_name = name;
    strict = flop_timing;
    case_cycles = 0;
    case_pops = 0;
    case_late = 0;
  endtask

  task automatic end_case();
    idle(2);
    if (model.size() != 0)
      fail($sformatf("%0d entries left at the end of the case", model.size()));
    $display("case %s: %0d cycles, %0d pops, %0d cycles with count != 0 and first_valid low",
             case_name, case_cycles, case_pops, case_late);
  endtask

  // pushes every other cycle up to a count
  task automatic fill(input int entries);
    while (model.size() < entries) begin
      tick(1, 0);
      tick(0, 0);
    end
  endtask

  // a pop, then gap idle cycles, until empty
  task automatic drain(input int gap);
    while (model.size() != 0) begin
      sample();
      drive(0, first_valid);
      idle(gap);
    end
  endtask

  task automatic takes_back_to_back(input int entries, input int gap);
    begin_case($sformatf("takes of %0d back to back, gap %0d", entries, gap), 1);
    for (int n = 0; n < entries; n++) begin
      if (n != 0)
        tick(0, 0);
      tick(1, 0);
    end
    idle(gap);
    repeat (entries) tick(0, 1);
    end_case();
  endtask

  task automatic push_with_take(input int entries, input int settle);
    begin_case($sformatf("push with take at %0d, settle %0d", entries, settle), 1);
    if (entries == 0) begin
      tick(1, 0);
      drain(0);
    end else begin
      fill(entries);
      idle(settle);
      tick(1, 1);
      drain(0);
    end
    end_case();
  endtask

  // random pushes and pops in phases of random length and mix
  task automatic random_mix(input int cycles);
    int push_percent = 50;
    int pop_percent = 50;
    int phase_left = 0;

    for (int n = 0; n < cycles; n++) begin
      bit do_push;
      bit do_pop;

      if (phase_left == 0) begin
        phase_left = $urandom_range(20, 300);
        case ($urandom_range(4))
          0: begin push_percent = 100; pop_percent = $urandom_range(0, 20); end
          1: begin push_percent = $urandom_range(0, 30); pop_percent = 100; end
          2: begin push_percent = 100; pop_percent = 100; end
          3: begin push_percent = 100; pop_percent = $urandom_range(40, 70); end
          default: begin push_percent = $urandom_range(100); pop_percent = $urandom_range(100); end
        endcase
      end
      phase_left--;

      sample();
      do_pop = first_valid && $urandom_range(99) < pop_percent;
      do_push = !pushed_last && $urandom_range(99) < push_percent;
      if (do_push && !do_pop && model.size() == DEPTH)
        do_push = 0;
      drive(do_push, do_pop);
    end
  endtask

  // synchronous reset for some cycles, reference cleared at the first edge
  task automatic core_reset(input int cycles);
    sample();
    rst_n = 0;
    push = 0;
    pop = 0;
    pushed_last = 0;
    push_history = 0;
    pop_history = 0;
    model.delete();
    repeat (cycles) sample();
    rst_n = 1;
  endtask

  int seed;
  int mix_cycles = 12000;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("mix_cycles=%d", mix_cycles));

    repeat (4) @(negedge clk);
    rst_n = 1;
    begin_case("power-on reset", 1);
    idle(3);
    end_case();

    // back-to-back takes
    for (int gap = 0; gap < 4; gap++) begin
      takes_back_to_back(2, gap);
      takes_back_to_back(3, gap);
    end

    // a push and a take together
    push_with_take(0, 0);
    for (int settle = 0; settle < 3; settle++) begin
      push_with_take(1, settle);
      push_with_take(2, settle);
    end
    push_with_take(31, 0);
    push_with_take(31, 4);
    push_with_take(32, 0);
    push_with_take(32, 4);

    // pushes during a run of takes, with the third entry in the SRAM
    begin_case("pushes during takes at 3", 1);
    fill(3);
    idle(2);
    tick(1, 1);
    tick(0, 1);
    tick(1, 1);
    tick(0, 1);
    tick(0, 1);
    end_case();

    // pushes every other cycle during a run of takes from a full queue
    begin_case("pushes during takes at 32", 0);
    fill(32);
    idle(2);
    for (int n = 0; n < 40; n++) begin
      sample();
      drive(!pushed_last && n < 30 && (first_valid || model.size() < DEPTH), first_valid);
    end
    drain(0);
    end_case();

    // full queue, emptied at a flush's rate and at a pop a cycle
    for (int gap = 3; gap >= 0; gap--) begin
      begin_case($sformatf("fill to 32, pop every %0d cycles", gap + 1), 1);
      fill(32);
      idle(3);
      drain(gap);
      end_case();
    end

    begin_case("random mix", 0);
    random_mix(mix_cycles);
    drain(0);
    end_case();

    // core reset with words in the SRAM, a read in flight and pushes waiting
    begin_case("core reset with 20 entries", 0);
    fill(20);
    tick(0, 1);
    tick(1, 1);
    core_reset(3);
    end_case();

    begin_case("after core reset, fill and takes", 1);
    fill(12);
    drain(0);
    fill(32);
    drain(1);
    end_case();

    begin_case("after core reset, random mix", 0);
    random_mix(mix_cycles / 4);
    drain(0);
    end_case();

    $display("%0d cycles, %0d entries popped and checked", cycle, total_pops);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #100000;
    fail("watchdog");
  end

endmodule
