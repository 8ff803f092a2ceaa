// CRC-32 (IEEE 802.3, reflected) advanced over one 64-bit word, bit 0 first.
module vtx_crc32 (
  input  logic [31:0] crc,
  input  logic [63:0] data,
  output logic [31:0] crc_next
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  typedef logic [95:0] term_t;
  typedef term_t [31:0] matrix_t;

  // Each output bit is a fixed parity of {data, crc}. Running the shift
  // register on masks at elaboration gives balanced trees instead of a
  // 64-stage chain.
  function automatic matrix_t build_matrix();
    matrix_t state;
    term_t   feedback;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      state[bit_index] = term_t'(1) << bit_index;
    end
    for (int data_index = 0; data_index < 64; data_index++) begin
      feedback = state[0] ^ (term_t'(1) << (32 + data_index));
      for (int bit_index = 0; bit_index < 31; bit_index++) begin
        state[bit_index] = state[bit_index + 1] ^ (POLYNOMIAL[bit_index] ? feedback : term_t'(0));
      end
      state[31] = POLYNOMIAL[31] ? feedback : term_t'(0);
    end
    return state;
  endfunction

  localparam matrix_t MATRIX = build_matrix();

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      crc_next[bit_index] = ^(MATRIX[bit_index] & {data, crc});
    end
  end

endmodule
