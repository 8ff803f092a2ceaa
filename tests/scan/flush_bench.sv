`timescale 1ns/1ps

module flush_bench #(
  parameter int CHAINS = 1,
  parameter int LIMIT = 1000   // longest chain it can measure
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_data,
  input  logic [CHAINS-1:0] scan_result
);

  // STREAM
  // Zeros fill every chain, a single one measures the length, then a
  // pattern longer than any chain follows and zeros push it out.
  localparam int PATTERN = LIMIT + 64;
  localparam int ONE = LIMIT;
  localparam int START = 2 * LIMIT + 1;
  localparam int CYCLES = START + PATTERN + LIMIT;

  logic [CHAINS-1:0] stream [CYCLES];
  logic [CHAINS-1:0] result [CYCLES];

  initial begin
    logic [15:0] lfsr;
    for (int cycle = 0; cycle < CYCLES; cycle++)
      stream[cycle] = '0;
    stream[ONE] = '1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = (16'hace1 ^ 16'(chain * 7919)) | 16'h1;
      for (int index = 0; index < PATTERN; index++) begin
        if (index < 64) begin
          stream[START + index][chain] = 1'(8'b1010_1100 >> (index % 8));  // 0011 0101
        end else begin
          stream[START + index][chain] = lfsr[0];
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        end
      end
    end
  end

  // SHIFT
  // Data changes after the falling edge and the output is sampled just
  // before the next rising edge, so a chain of L flops returns bit k at k + L.
  initial begin
    clock = 1'b0;
    scan_data = '0;
    #1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_data = stream[cycle];
      #4;
      result[cycle] = scan_result;
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end
    report();
    $finish;
  end

  // CHECK
  task automatic report();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int errors;
      int first;
      length = -1;
      for (int cycle = ONE; cycle <= ONE + LIMIT && length < 0; cycle++)
        if (result[cycle][chain] === 1'b1)
          length = cycle - ONE;
      errors = 0;
      first = -1;
      if (length >= 0) begin
        for (int cycle = ONE; cycle < CYCLES; cycle++) begin
          if (result[cycle][chain] !== stream[cycle - length][chain]) begin
            errors++;
            if (first < 0)
              first = cycle;
          end
        end
      end
      $display("chain %0d length %0d errors %0d first %0d of %0d", chain, length, errors, first, CYCLES - ONE);
    end
  endtask

endmodule
