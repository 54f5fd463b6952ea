// ----------------------------------------------------------------------------
// code_bench.sv : scrambling code unit testbench
// ----------------------------------------------------------------------------

module code_bench;

  localparam int MAX_CASES = 64;
  localparam int MAX_CHIPS = 65536;

  // ----------------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------------

  logic [59:0] case_line [MAX_CASES];
  logic [3:0]  chip_line [MAX_CHIPS];
  logic [31:0] count_line [5];

  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors= directory");
    end
    $readmemh({directory, "/code_cases.hex"}, case_line);
    $readmemh({directory, "/code_chips.hex"}, chip_line);
    $readmemh({directory, "/counts.hex"}, count_line);
  end

  // ----------------------------------------------------------------------------
  // Clock and design
  // ----------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.667 clk = ~clk;

  logic        load = 1'b0;
  logic [23:0] code_number = '0;
  logic [3:0]  slot_number = '0;
  logic [3:0]  length_units = '0;
  logic        single_ready;
  logic        single_advance = 1'b0;
  logic        single_re;
  logic        single_im;
  logic        pair_ready;
  logic        pair_advance = 1'b0;
  logic [1:0]  pair_re;
  logic [1:0]  pair_im;
  logic        plain_ready;
  logic        plain_re;
  logic        plain_im;

  scrambling_code #(
    .CHIPS (1)
  ) u_single (
    .clk          (clk),
    .rst_n        (rst_n),
    .load         (load),
    .code_number  (code_number),
    .slot_number  (slot_number),
    .length_units (length_units),
    .ready        (single_ready),
    .advance      (single_advance),
    .code_re      (single_re),
    .code_im      (single_im)
  );

  scrambling_code #(
    .CHIPS (2)
  ) u_pair (
    .clk          (clk),
    .rst_n        (rst_n),
    .load         (load),
    .code_number  (code_number),
    .slot_number  (slot_number),
    .length_units (length_units),
    .ready        (pair_ready),
    .advance      (pair_advance),
    .code_re      (pair_re),
    .code_im      (pair_im)
  );

  // Built as the live code, without the restore, and advanced with u_single
  scrambling_code #(
    .CHIPS   (1),
    .RESTORE (1'b0)
  ) u_plain (
    .clk          (clk),
    .rst_n        (rst_n),
    .load         (load),
    .code_number  (code_number),
    .slot_number  (slot_number),
    .length_units (length_units),
    .ready        (plain_ready),
    .advance      (single_advance),
    .code_re      (plain_re),
    .code_im      (plain_im)
  );

  // ----------------------------------------------------------------------------
  // Cases
  // ----------------------------------------------------------------------------

  int errors = 0;
  int checked = 0;

  task automatic check_single(int first, int count);
    int chip = 0;
    while (chip < count) begin
      @(negedge clk);
      single_advance = 1'b0;
      if ($urandom_range(2) != 0) begin
        if ({single_re, single_im} != chip_line[first + chip][1:0]) begin
          if (errors < 10) begin
            $display("ERROR single chip %0d of case at %0d: %b%b, expected %b", chip, first,
                     single_re, single_im, chip_line[first + chip][1:0]);
          end
          errors++;
        end
        if ({plain_re, plain_im} != chip_line[first + chip][1:0]) begin
          if (errors < 10) begin
            $display("ERROR plain chip %0d of case at %0d: %b%b, expected %b", chip, first,
                     plain_re, plain_im, chip_line[first + chip][1:0]);
          end
          errors++;
        end
        checked++;
        single_advance = 1'b1;
        chip++;
      end
    end
    @(negedge clk);
    single_advance = 1'b0;
  endtask

  task automatic check_pair(int first, int count);
    for (int chip = 0; chip < count; chip += 2) begin
      @(negedge clk);
      if ({pair_re[0], pair_im[0]} != chip_line[first + chip][1:0]
          || {pair_re[1], pair_im[1]} != chip_line[first + chip + 1][1:0]) begin
        if (errors < 10) begin
          $display("ERROR pair chips %0d, %0d of case at %0d", chip, chip + 1, first);
        end
        errors++;
      end
      checked += 2;
      pair_advance = 1'b1;
    end
    @(negedge clk);
    pair_advance = 1'b0;
  endtask

  task automatic pulse_load();
    @(negedge clk);
    load = 1'b1;
    @(negedge clk);
    load = 1'b0;
  endtask

  initial begin
    int first;
    first = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int index = 0; index < int'(count_line[0]); index++) begin
      int count;
      int wait_cycles;
      int expected_wait;
      int jump_wait;
      int single_wait;
      int pair_wait;
      int plain_wait;
      code_number   = case_line[index][59:36];
      slot_number   = case_line[index][35:32];
      length_units  = case_line[index][31:28];
      expected_wait = int'(case_line[index][23:16]);
      count         = int'(case_line[index][15:0]);
      jump_wait     = int'(slot_number) * int'(length_units) + 2;

      if (case_line[index][24]) begin
        @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
      end

      // A jump cut short by a second load of the same fields
      if (case_line[index][25]) begin
        pulse_load();
        repeat (2) begin
          if (single_ready || pair_ready || plain_ready) begin
            $display("ERROR case %0d ready before the jump ends", index);
            errors++;
          end
          @(negedge clk);
        end
        load = 1'b1;
        @(negedge clk);
        load = 1'b0;
      end else begin
        pulse_load();
      end

      // ready after exactly the cycles given by the case, and after a jump
      // without the restore
      single_wait = 0;
      pair_wait   = 0;
      plain_wait  = 0;
      wait_cycles = 1;
      forever begin
        if (single_ready && single_wait == 0) begin
          single_wait = wait_cycles;
        end
        if (pair_ready && pair_wait == 0) begin
          pair_wait = wait_cycles;
        end
        if (plain_ready && plain_wait == 0) begin
          plain_wait = wait_cycles;
        end
        if ((single_wait != 0 && pair_wait != 0 && plain_wait != 0) || wait_cycles > 200) begin
          break;
        end
        @(negedge clk);
        wait_cycles++;
      end
      if (single_wait != expected_wait || pair_wait != expected_wait || plain_wait != jump_wait) begin
        $display("ERROR case %0d ready after %0d, %0d and %0d cycles, expected %0d, %0d and %0d", index,
                 single_wait, pair_wait, plain_wait, expected_wait, expected_wait, jump_wait);
        errors++;
      end

      fork
        check_single(first, count);
        check_pair(first, count);
      join
      first += count;
    end

    if (first != int'(count_line[1])) begin
      $display("ERROR %0d chips in the cases, %0d in the file", first, count_line[1]);
      errors++;
    end
    $display("code chips checked %0d, cases %0d, errors %0d", checked, count_line[0], errors);
    if (errors == 0) begin
      $display("PASS code");
    end else begin
      $display("FAIL code");
    end
    $finish;
  end

endmodule
