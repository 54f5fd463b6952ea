// ----------------------------------------------------------------------------
// code_bench.sv : scrambling code unit testbench
// ----------------------------------------------------------------------------

module code_bench;

  localparam int MAX_CASES = 64;
  localparam int MAX_CHIPS = 65536;

  // ----------------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------------

  logic [47:0] case_line [MAX_CASES];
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

  initial begin
    int first;
    first = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int index = 0; index < int'(count_line[0]); index++) begin
      int count;
      int wait_cycles;
      int expected_wait;
      code_number  = case_line[index][47:24];
      slot_number  = case_line[index][23:20];
      length_units = case_line[index][19:16];
      count        = int'(case_line[index][15:0]);

      @(negedge clk);
      load = 1'b1;
      @(negedge clk);
      load = 1'b0;

      // ready must rise N + 2 cycles after load, for both widths
      wait_cycles = 1;
      while (!single_ready) begin
        if (pair_ready) begin
          $display("ERROR ready differs between the widths in case %0d", index);
          errors++;
        end
        @(negedge clk);
        wait_cycles++;
      end
      expected_wait = int'(slot_number) * int'(length_units) + 2;
      if (wait_cycles != expected_wait || !pair_ready) begin
        $display("ERROR case %0d ready after %0d cycles, expected %0d", index, wait_cycles, expected_wait);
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
    $display("code chips checked %0d, errors %0d", checked, errors);
    if (errors == 0) begin
      $display("PASS code");
    end else begin
      $display("FAIL code");
    end
    $finish;
  end

endmodule
