`timescale 1ns/1ps

module directory_cache_tb;
  import dir_pkg::*;

  localparam int BUFFER_SLOTS = 4;
  localparam int SET_CHOICES = 3;
  localparam int TAG_CHOICES = 5;
  localparam int PHASE_CYCLES = 300;
  localparam int REPORT_LIMIT = 8;
  localparam int VIEWS = 4;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 clk = !clk;

  // DEVICE UNDER TEST
  logic                       sweep_done;
  logic                       way_read_valid = 1'b0;
  logic [SET_BITS-1:0]        way_read_set = '0;
  logic                       way_read_ready;
  logic                       lookup_valid = 1'b0;
  logic [HOME_ENTRY_BITS-1:0] lookup_entry = '0;
  logic [LINE_ADDR_BITS-1:0]  lookup_line = '0;
  logic [WAYS-1:0]            lookup_reserved = '0;
  logic                       result_valid;
  logic [HOME_ENTRY_BITS-1:0] result_entry;
  logic                       result_hit;
  logic [2:0]                 result_way;
  dir_entry_t                 result_word;
  logic                       update_valid = 1'b0;
  logic [SET_BITS-1:0]        update_set = '0;
  logic [2:0]                 update_way = '0;
  dir_entry_t                 update_word = '0;

  directory_cache dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .sweep_done      (sweep_done),
    .way_read_valid  (way_read_valid),
    .way_read_set    (way_read_set),
    .way_read_ready  (way_read_ready),
    .lookup_valid    (lookup_valid),
    .lookup_entry    (lookup_entry),
    .lookup_line     (lookup_line),
    .lookup_reserved (lookup_reserved),
    .result_valid    (result_valid),
    .result_entry    (result_entry),
    .result_hit      (result_hit),
    .result_way      (result_way),
    .result_word     (result_word),
    .update_valid    (update_valid),
    .update_set      (update_set),
    .update_way      (update_way),
    .update_word     (update_word)
  );

  // RUN SETTINGS
  integer seed = 1;
  integer start_seed = 1;
  integer run_cycles = 20000;
  integer cycle = 0;

  logic [SET_BITS-1:0] set_pool [SET_CHOICES];
  logic [TAG_BITS-1:0] tag_pool [TAG_CHOICES];

  // REFERENCE MODEL
  // The directory holds the last word written to each set and way, whether it is still
  // buffered or already in its macro, and is all the check reads. The buffer and the macro
  // image are kept for the way port's arbitration and to describe a mismatch.
  dir_entry_t          directory [SETS*WAYS];
  dir_entry_t          macro_image [SETS*WAYS];
  logic [SET_BITS-1:0] queue_set [BUFFER_SLOTS];
  logic [2:0]          queue_way [BUFFER_SLOTS];
  dir_entry_t          queue_word [BUFFER_SLOTS];
  integer              queue_cycle [BUFFER_SLOTS];   // cycle that drove the update
  integer              queue_count = 0;
  integer              sweep_edges = 0;
  logic                model_done = 1'b0;
  logic                model_result_valid = 1'b0;
  logic                read_taken = 1'b0;            // way read accepted in the previous cycle
  logic [SET_BITS-1:0] read_taken_set = '0;

  // Expected result of the lookup in the previous cycle
  logic                       expect_pending = 1'b0;
  logic [HOME_ENTRY_BITS-1:0] expect_entry;
  logic                       expect_hit;
  logic [WAYS-1:0]            expect_ways;
  dir_entry_t                 view_words [VIEWS*WAYS];   // view 0 is the directory
  logic [SET_BITS-1:0]        expect_set;
  logic [TAG_BITS-1:0]        expect_tag;
  logic [WAYS-1:0]            expect_reserved;
  integer                     expect_depth [WAYS];
  integer                     expect_age [WAYS];
  integer                     expect_drain_way;

  // SCORE
  integer errors = 0;
  integer lookups_checked = 0;
  integer hits = 0;
  integer free_victims = 0;
  integer used_victims = 0;
  integer masked_hits = 0;
  integer deep_lookups = 0;       // a way of the set with two or more buffered words
  integer fresh_lookups = 0;      // a word of the set buffered at the lookup's own edge
  integer drain_lookups = 0;      // the set's oldest buffered word drains in the lookup cycle
  integer full_takes = 0;         // full buffer drains and takes an update at one edge
  integer resets = 0;
  integer sweeps = 0;
  integer first_reads = 0;        // way read accepted in the first cycle after the sweep
  logic   done_before = 1'b0;
  logic   powered = 1'b0;         // a reset edge has passed

  function automatic integer slot_of(input logic [SET_BITS-1:0] set, input logic [2:0] way);
    return int'(set) * WAYS + int'(way);
  endfunction

  function automatic integer draw(input integer limit);
    integer value;
    value = $random(seed) & 32'h7fff_ffff;
    return value % limit;
  endfunction

  function automatic logic chance(input integer percent);
    return draw(100) < percent;
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= REPORT_LIMIT) begin
      $display("MISMATCH cycle %0d %s", cycle, message);
    end
  endtask

  task automatic clear_directory;
    for (int index = 0; index < SETS*WAYS; index++) begin
      directory[index] = FREE_ENTRY;
      macro_image[index] = FREE_ENTRY;
    end
  endtask

  // CHECKS AND MODEL EDGE
  // Inputs are driven after the falling edge, so at the rising edge the testbench sees this
  // cycle's inputs and the outputs before the edge.
  always @(posedge clk) begin
    logic lookup_read;
    logic drain;

    cycle = cycle + 1;

    // Port and sweep state
    if (powered && sweep_done !== model_done) begin
      fail($sformatf("sweep_done %b, expected %b (%0d edges since reset)", sweep_done, model_done, sweep_edges));
    end
    if (powered && way_read_ready !== (model_done && (queue_count < BUFFER_SLOTS))) begin
      fail($sformatf("way_read_ready %b with %0d buffered words and sweep_done %b", way_read_ready, queue_count, model_done));
    end
    if (powered && result_valid !== model_result_valid) begin
      fail($sformatf("result_valid %b, expected %b", result_valid, model_result_valid));
    end

    // Result of the previous lookup
    if (expect_pending && result_valid === 1'b1) begin
      check_result();
    end
    expect_pending = 1'b0;

    lookup_read = way_read_valid && model_done && (queue_count < BUFFER_SLOTS);
    drain = model_done && (queue_count != 0) && !lookup_read;

    if (rst_n && lookup_valid) begin
      predict(drain);
    end

    if (rst_n && update_valid && drain && (queue_count == BUFFER_SLOTS)) begin
      full_takes = full_takes + 1;
    end

    if (rst_n && lookup_read && model_done && !done_before) begin
      first_reads = first_reads + 1;
    end

    // Edge
    if (!rst_n) begin
      if (queue_count != 0 || model_done || sweep_edges != 0) begin
        resets = resets + 1;
      end
      queue_count = 0;
      sweep_edges = 0;
      model_done = 1'b0;
      done_before = 1'b0;
      model_result_valid = 1'b0;
      read_taken = 1'b0;
      powered = 1'b1;
      clear_directory();
    end else begin
      if (drain) begin
        macro_image[slot_of(queue_set[0], queue_way[0])] = queue_word[0];
        for (int slot = 0; slot < BUFFER_SLOTS - 1; slot++) begin
          queue_set[slot] = queue_set[slot + 1];
          queue_way[slot] = queue_way[slot + 1];
          queue_word[slot] = queue_word[slot + 1];
          queue_cycle[slot] = queue_cycle[slot + 1];
        end
        queue_count = queue_count - 1;
      end
      if (update_valid) begin
        if (queue_count == BUFFER_SLOTS) begin
          $display("MISMATCH cycle %0d testbench drove an update into a full buffer", cycle);
          errors = errors + 1;
        end else begin
          queue_set[queue_count] = update_set;
          queue_way[queue_count] = update_way;
          queue_word[queue_count] = update_word;
          queue_cycle[queue_count] = cycle;
          queue_count = queue_count + 1;
        end
        directory[slot_of(update_set, update_way)] = update_word;
      end
      done_before = model_done;
      if (!model_done) begin
        sweep_edges = sweep_edges + 1;
        if (sweep_edges == SETS) begin
          model_done = 1'b1;
          sweeps = sweeps + 1;
        end
      end
      model_result_valid = lookup_valid;
      read_taken = lookup_read;
      read_taken_set = way_read_set;
    end
  end

  // PREDICTION
  // A live word with the lookup's tag in an unreserved way is a hit. A miss names an unreserved
  // victim, a free one whenever one is open, and returns the victim's word for its DRAM write.
  // The order among equal candidates is not defined, so any of them is accepted.
  task automatic predict(input logic drain);
    logic [WAYS-1:0] match;
    logic [WAYS-1:0] masked;
    logic [WAYS-1:0] free;
    logic [WAYS-1:0] open;
    logic            deep;
    logic            fresh;

    expect_pending = 1'b1;
    expect_entry = lookup_entry;
    expect_set = line_set(lookup_line);
    expect_tag = line_tag(lookup_line);
    expect_reserved = lookup_reserved;
    open = ~lookup_reserved;

    for (int way = 0; way < WAYS; way++) begin
      dir_entry_t word;
      word = directory[slot_of(expect_set, 3'(way))];
      view_words[way] = word;
      match[way] = (word.state != STATE_F) && (word.tag == expect_tag);
      free[way] = (word.state == STATE_F);
    end

    masked = match & lookup_reserved;
    match = match & open;
    free = free & open;
    expect_hit = (match != '0);
    if (expect_hit) begin
      expect_ways = match;
      hits = hits + 1;
    end else if (free != '0) begin
      expect_ways = free;
      free_victims = free_victims + 1;
    end else begin
      expect_ways = open;
      used_victims = used_victims + 1;
    end
    if (masked != '0) begin
      masked_hits = masked_hits + 1;
    end

    // Buffer depth and age per way, for coverage and for the mismatch report
    deep = 1'b0;
    fresh = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      expect_depth[way] = 0;
      expect_age[way] = 0;
      for (int slot = 0; slot < queue_count; slot++) begin
        if (queue_set[slot] == expect_set && queue_way[slot] == 3'(way)) begin
          expect_depth[way] = expect_depth[way] + 1;
          expect_age[way] = cycle - queue_cycle[slot];
        end
      end
      build_views(way, drain);
      if (expect_depth[way] >= 2) deep = 1'b1;
      if (expect_depth[way] != 0 && expect_age[way] == 1) fresh = 1'b1;
    end
    if (deep) deep_lookups = deep_lookups + 1;
    if (fresh) fresh_lookups = fresh_lookups + 1;
    expect_drain_way = -1;
    if (drain && queue_set[0] == expect_set) begin
      drain_lookups = drain_lookups + 1;
      expect_drain_way = int'(queue_way[0]);
    end

    lookups_checked = lookups_checked + 1;
  endtask

  // DIAGNOSIS
  // Views 1 to 3 build the set from the macro image and a wrong choice of buffered words, so
  // that a mismatch can name the choice that the design made.
  function automatic string view_name(input integer view);
    case (view)
      1: return "the oldest buffered word of each way taken";
      2: return "the word buffered at the lookup's edge left out";
      default: return "the word drained in the lookup cycle left out";
    endcase
  endfunction

  task automatic build_views(input integer way, input logic drain);
    for (int view = 1; view < VIEWS; view++) begin
      logic taken;
      taken = 1'b0;
      view_words[view*WAYS + way] = macro_image[slot_of(expect_set, 3'(way))];
      for (int slot = 0; slot < queue_count; slot++) begin
        logic usable;
        usable = (queue_set[slot] == expect_set) && (queue_way[slot] == 3'(way));
        if (view == 1 && taken) usable = 1'b0;
        if (view == 2 && (cycle - queue_cycle[slot]) == 1) usable = 1'b0;
        if (view == 3 && drain && slot == 0) usable = 1'b0;
        if (usable) begin
          view_words[view*WAYS + way] = queue_word[slot];
          taken = 1'b1;
        end
      end
    end
  endtask

  function automatic logic fits(input integer view);
    logic [WAYS-1:0] match;
    logic [WAYS-1:0] free;
    logic [WAYS-1:0] allowed;
    logic            hit;
    dir_entry_t      word;
    integer          index;
    for (int way = 0; way < WAYS; way++) begin
      word = view_words[view*WAYS + way];
      match[way] = (word.state != STATE_F) && (word.tag == expect_tag) && !expect_reserved[way];
      free[way] = (word.state == STATE_F) && !expect_reserved[way];
    end
    hit = (match != '0);
    allowed = hit ? match : ((free != '0) ? free : ~expect_reserved);
    index = view*WAYS + result_way;
    word = view_words[index];
    fits = (result_hit === hit) && (allowed[result_way] === 1'b1) && (result_word === word);
  endfunction

  task automatic check_result;
    string problem;
    problem = "";

    if (result_entry !== expect_entry) begin
      problem = {problem, $sformatf(" entry %0d not %0d", result_entry, expect_entry)};
    end
    if (result_hit !== expect_hit) begin
      problem = {problem, $sformatf(" hit %b not %b", result_hit, expect_hit)};
    end else if (((^result_way) === 1'bx) || !expect_ways[result_way]) begin
      problem = {problem, $sformatf(" way %0d not in %b", result_way, expect_ways)};
    end else if (result_word !== view_words[result_way]) begin
      problem = {problem, $sformatf(" word %h not %h", result_word, view_words[result_way])};
    end

    if (problem != "") begin
      fail($sformatf("lookup set %0d tag %h reserved %b:%s", expect_set, expect_tag, expect_reserved, problem));
      if (errors <= REPORT_LIMIT) begin
        for (int way = 0; way < WAYS; way++) begin
          if (expect_depth[way] != 0) begin
            $display("  way %0d buffered %0d deep, newest written %0d cycle(s) before the lookup%s",
                     way, expect_depth[way], expect_age[way],
                     (way == expect_drain_way) ? ", oldest drained in the lookup cycle" : "");
          end
        end
        for (int view = 1; view < VIEWS; view++) begin
          if (fits(view)) begin
            $display("  the result fits the buffer with %s", view_name(view));
          end
        end
      end
    end
  endtask

  // STIMULUS
  integer phase = 0;
  integer read_percent = 90;
  integer update_percent = 70;
  integer reset_hold = 0;

  function automatic logic [SET_BITS-1:0] pick_set;
    if (queue_count != 0 && chance(35)) begin
      return queue_set[draw(queue_count)];
    end
    if (chance(5)) begin
      return SET_BITS'(draw(SETS));
    end
    return set_pool[draw(SET_CHOICES)];
  endfunction

  function automatic logic [TAG_BITS-1:0] pick_tag(input logic [SET_BITS-1:0] set);
    dir_entry_t word;
    if (chance(50)) begin
      word = directory[slot_of(set, 3'(draw(WAYS)))];
      if (word.state != STATE_F) begin
        return word.tag;
      end
    end
    if (chance(3)) begin
      return TAG_BITS'($random(seed));
    end
    return tag_pool[draw(TAG_CHOICES)];
  endfunction

  function automatic dir_entry_t pick_word(input logic [SET_BITS-1:0] set);
    dir_entry_t word;
    word.revision = REV_BITS'($random(seed));
    word.sharers = $random(seed);
    word.coarse = chance(20);
    word.state = chance(15) ? STATE_F : 2'(draw(3));
    word.tag = pick_tag(set);
    return word;
  endfunction

  function automatic logic [WAYS-1:0] pick_reserved(input logic [SET_BITS-1:0] set, input logic [TAG_BITS-1:0] tag);
    logic [WAYS-1:0] reserved;
    reserved = '0;
    if (chance(45)) begin
      for (int way = 0; way < WAYS; way++) begin
        reserved[way] = chance(30);
      end
    end
    if (chance(15)) begin
      for (int way = 0; way < WAYS; way++) begin
        dir_entry_t word;
        word = directory[slot_of(set, 3'(way))];
        if (word.state != STATE_F && word.tag == tag) reserved[way] = 1'b1;
      end
    end
    if (chance(5)) begin
      reserved = '1;
    end
    // The pending table never presents a lookup with every way held.
    if (reserved == '1) begin
      reserved[draw(WAYS)] = 1'b0;
    end
    return reserved;
  endfunction

  task automatic next_phase;
    phase = phase + 1;
    case (draw(4))
      0: begin read_percent = 95; update_percent = 55; end
      1: begin read_percent = 70; update_percent = 40; end
      2: begin read_percent = 30; update_percent = 20; end
      default: begin read_percent = 100; update_percent = 90; end
    endcase
  endtask

  always @(negedge clk) begin
    logic [SET_BITS-1:0] set;
    logic [TAG_BITS-1:0] tag;

    if (cycle % PHASE_CYCLES == 0) begin
      next_phase();
    end

    // Core reset, at random points of the run and of the sweep
    if (reset_hold > 0) begin
      reset_hold = reset_hold - 1;
    end else if (cycle > 300 && chance(1) && chance(5)) begin
      reset_hold = 1 + draw(3);
    end
    rst_n = (reset_hold == 0) && (cycle > 3);

    way_read_valid = 1'b0;
    lookup_valid = 1'b0;
    update_valid = 1'b0;
    way_read_set = SET_BITS'($random(seed));
    lookup_line = $random(seed);
    lookup_reserved = WAYS'($random(seed));
    update_set = SET_BITS'($random(seed));
    update_way = 3'($random(seed));
    update_word = {$random(seed), $random(seed)};

    if (rst_n) begin
      // Way read, tried during the sweep and while the buffer is full as well
      if (chance(read_percent)) begin
        way_read_valid = 1'b1;
        way_read_set = pick_set();
      end

      // Lookup of the set read in the previous cycle; some way reads are spent
      if (read_taken && chance(90)) begin
        tag = pick_tag(read_taken_set);
        lookup_valid = 1'b1;
        lookup_entry = HOME_ENTRY_BITS'(draw(64));
        lookup_line = {tag, read_taken_set};
        lookup_reserved = pick_reserved(read_taken_set, tag);
      end

      // Update, often to a set and way already waiting in the buffer
      if (model_done && chance(update_percent)) begin
        update_valid = 1'b1;
        if (queue_count != 0 && chance(40)) begin
          integer slot;
          slot = draw(queue_count);
          set = queue_set[slot];
          update_way = queue_way[slot];
        end else begin
          set = pick_set();
          update_way = 3'(draw(WAYS));
        end
        update_set = set;
        update_word = pick_word(set);
      end
    end
  end

  // RUN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    start_seed = seed;
    void'($value$plusargs("cycles=%d", run_cycles));
    for (int index = 0; index < SET_CHOICES; index++) begin
      set_pool[index] = SET_BITS'($random(seed));
    end
    set_pool[SET_CHOICES - 1] = '1;
    for (int index = 0; index < TAG_CHOICES; index++) begin
      tag_pool[index] = TAG_BITS'($random(seed));
    end
    clear_directory();

    wait ((cycle == run_cycles) || (errors >= REPORT_LIMIT));
    @(negedge clk);

    $display("COVER lookups %0d hits %0d free victims %0d used victims %0d masked hits %0d",
             lookups_checked, hits, free_victims, used_victims, masked_hits);
    $display("COVER two or more buffered words of a way %0d, word buffered at the lookup edge %0d, set drained in the lookup cycle %0d",
             deep_lookups, fresh_lookups, drain_lookups);
    $display("COVER full buffer drained and refilled at one edge %0d, resets %0d, sweeps %0d, reads in the first cycle after the sweep %0d",
             full_takes, resets, sweeps, first_reads);

    // A run that misses one of these cases fails, so that a change of the stimulus cannot
    // leave a case untested unnoticed.
    if (errors == 0 && (hits == 0 || free_victims == 0 || used_victims == 0 || masked_hits == 0 || deep_lookups == 0 ||
        fresh_lookups == 0 || drain_lookups == 0 || full_takes == 0 || resets < 2 || sweeps < 3 || first_reads == 0)) begin
      $display("MISMATCH the run did not reach every case above");
      errors = errors + 1;
    end

    if (errors == 0) begin
      $display("PASS directory_cache_tb seed %0d: %0d lookups checked over %0d cycles", start_seed, lookups_checked, cycle);
      $finish;
    end
    $display("FAIL directory_cache_tb seed %0d: %0d mismatches, %0d lookups checked over %0d cycles", start_seed, errors, lookups_checked, cycle);
    $fatal(1);
  end

endmodule
