// Unit testbench of the combiner and the search, checking the list in every cycle.
`timescale 1ns / 1ps

module combiner_search_tb;

  parameter int LANES = 2;

  // Cycles from the last read of a word to the list holding bin k; bin k + 16 follows
  // one cycle later. The specification allows 17 and 18 at two lanes.
  localparam int LIST_LATENCY = (LANES == 1) ? 24 : (LANES == 4) ? 13 : 16;
  localparam real PERIOD = 6.982;
  localparam int DRAIN = 40;
  localparam int REPORTED = 10;

  // DESIGN
  logic clk;
  logic rst_n;
  logic clear_list;
  logic [19:0] edge_mask;
  logic [31:0] bin_mask;
  logic spec_valid;
  logic [1:0] spec_seg;
  logic [3:0] spec_word;
  logic [2:0] spec_offset;
  logic [4:0] spec_edge;
  logic spec_last_job;
  logic spec_last_candidate;
  logic [63:0] spec_data;

  logic word_arrival;
  logic [LANES-1:0] energy_valid;
  logic [LANES-1:0][37:0] energy;
  logic [LANES-1:0][2:0] energy_pattern;
  logic [LANES-1:0] energy_upper;
  logic [2:0] energy_offset;
  logic [4:0] energy_edge;
  logic [3:0] energy_word;
  logic energy_last;

  logic [3:0] list_valid;
  logic [3:0][2:0] list_offset;
  logic [3:0][4:0] list_edge;
  logic [3:0][4:0] list_bin;
  logic [3:0][2:0] list_pattern;
  logic [3:0][37:0] list_energy;
  logic list_done;

  combiner #(
    .LANES(LANES)
  ) u_combiner (
    .clk(clk),
    .rst_n(rst_n),
    .spec_valid(spec_valid),
    .spec_seg(spec_seg),
    .spec_word(spec_word),
    .spec_offset(spec_offset),
    .spec_edge(spec_edge),
    .spec_last_job(spec_last_job),
    .spec_last_candidate(spec_last_candidate),
    .spec_data(spec_data),
    .word_arrival(word_arrival),
    .energy_valid(energy_valid),
    .energy(energy),
    .energy_pattern(energy_pattern),
    .energy_upper(energy_upper),
    .energy_offset(energy_offset),
    .energy_edge(energy_edge),
    .energy_word(energy_word),
    .energy_last(energy_last)
  );

  search #(
    .LANES(LANES)
  ) u_search (
    .clk(clk),
    .rst_n(rst_n),
    .clear_list(clear_list),
    .edge_mask(edge_mask),
    .bin_mask(bin_mask),
    .word_arrival(word_arrival),
    .energy_valid(energy_valid),
    .energy(energy),
    .energy_pattern(energy_pattern),
    .energy_upper(energy_upper),
    .energy_offset(energy_offset),
    .energy_edge(energy_edge),
    .energy_word(energy_word),
    .energy_last(energy_last),
    .list_valid(list_valid),
    .list_offset(list_offset),
    .list_edge(list_edge),
    .list_bin(list_bin),
    .list_pattern(list_pattern),
    .list_energy(list_energy),
    .list_done(list_done)
  );

  // CLOCK AND WATCHDOG
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #(20_000_000.0);
    $display("combiner_search_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // CHECKS
  int errors;
  int offers;
  int words;
  int done_pulses;

  task automatic report(input int cycle, input string text);
    errors++;
    if (errors <= REPORTED) begin
      $display("MISMATCH cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic string entry_text(input logic [54:0] entry);
    return $sformatf("valid %0d o %0d e %0d bin %0d p %0d energy %0d", entry[54], entry[53:51], entry[50:46],
                     entry[45:41], entry[40:38], entry[37:0]);
  endfunction

  task automatic check_list(input int cycle, input logic [220:0] expected, input logic done_expected);
    for (int i = 0; i < 4; i++) begin
      logic [54:0] want;
      logic [54:0] seen;
      want = expected[55 * i +: 55];
      seen = {list_valid[i], list_offset[i], list_edge[i], list_bin[i], list_pattern[i], list_energy[i]};
      // Fields of an empty entry are not defined.
      if (!want[54]) begin
        seen[53:0] = '0;
      end
      if (seen != want) begin
        report(cycle, $sformatf("entry %0d is %s, expected %s", i, entry_text(seen), entry_text(want)));
      end
    end
    if (list_done !== done_expected) begin
      report(cycle, $sformatf("list_done %0d, expected %0d", list_done, done_expected));
    end
  endtask

  // STIMULUS AND SCHEDULE
  // The bench works at the falling edge: it checks the registered outputs of the
  // current cycle and drives the inputs that the next rising edge takes. Every
  // segment-3 word adds two expected lists, after bin k and after bin k + 16.
  // The list takes both bins in the same cycle, so both are due LIST_LATENCY
  // cycles after the word arrives, and only the second is seen.
  initial begin
    string stimulus_path;
    string expected_path;
    int stimulus_file;
    int expected_file;
    int cycle;
    int idle;
    int due[$];
    int cleared;
    logic [135:0] stimulus;
    logic [220:0] expected_list;
    logic done_now;
    logic stimulus_ended;

    errors = 0;
    offers = 0;
    words = 0;
    done_pulses = 0;
    rst_n = 1'b0;
    clear_list = 1'b0;
    edge_mask = '1;
    bin_mask = '1;
    spec_valid = 1'b0;
    spec_seg = '0;
    spec_word = '0;
    spec_offset = '0;
    spec_edge = '0;
    spec_last_job = 1'b0;
    spec_last_candidate = 1'b0;
    spec_data = '0;

    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("expected=%s", expected_path)) begin
      $display("combiner_search_tb: +stimulus= and +expected= are required");
      $display("BENCH FAIL");
      $finish;
    end
    stimulus_file = $fopen(stimulus_path, "r");
    expected_file = $fopen(expected_path, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $display("combiner_search_tb: cannot open %s or %s", stimulus_path, expected_path);
      $display("BENCH FAIL");
      $finish;
    end
    if (LANES == 2 && LIST_LATENCY > 17) begin
      $display("combiner_search_tb: latency %0d exceeds the limit of 17 cycles", LIST_LATENCY);
      errors++;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    expected_list = '0;
    cycle = 0;
    idle = 0;
    stimulus_ended = 1'b0;
    cleared = -1;

    while (idle < DRAIN) begin
      @(negedge clk);

      // expected list of this cycle
      done_now = 1'b0;
      while (due.size() > 0 && due[0] <= cycle) begin
        if (due[0] < cycle) begin
          report(cycle, "expected list skipped");
        end
        void'(due.pop_front());
        if ($fscanf(expected_file, "%h\n", expected_list) != 1) begin
          report(cycle, "expected file ended early");
        end
        done_now = expected_list[220];
        offers++;
      end
      if (cycle == cleared) begin
        expected_list = '0;
      end
      done_pulses += list_done ? 1 : 0;
      check_list(cycle, expected_list, done_now);

      // inputs of this cycle
      if (!stimulus_ended && $fscanf(stimulus_file, "%h\n", stimulus) != 1) begin
        stimulus_ended = 1'b1;
      end
      if (stimulus_ended) begin
        stimulus = '0;
        stimulus[115:64] = {edge_mask, bin_mask};
        idle++;
      end
      clear_list = stimulus[133];
      spec_valid = stimulus[132];
      spec_seg = stimulus[131:130];
      spec_word = stimulus[129:126];
      spec_offset = stimulus[125:123];
      spec_edge = stimulus[122:118];
      spec_last_job = stimulus[117];
      spec_last_candidate = stimulus[116];
      edge_mask = stimulus[115:96];
      bin_mask = stimulus[95:64];
      spec_data = stimulus[63:0];
      if (stimulus[133]) begin
        cleared = cycle + 1;
      end
      if (stimulus[132] && stimulus[131:130] == 2'd3) begin
        due.push_back(cycle + LIST_LATENCY);
        due.push_back(cycle + LIST_LATENCY);
        words++;
      end
      cycle++;
    end

    if (due.size() != 0) begin
      report(cycle, $sformatf("%0d expected lists never due", due.size()));
    end
    if ($fscanf(expected_file, "%h\n", expected_list) == 1) begin
      report(cycle, "expected file has more lists than words offered");
    end
    $display("combiner_search_tb: LANES %0d, %0d cycles, %0d words, %0d lists checked, %0d list_done, %0d errors",
             LANES, cycle, words, offers, done_pulses, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
