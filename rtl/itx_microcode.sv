module itx_microcode
  import itx_pkg::*;
(
  input  logic [9:0] address,
  input  logic [3:0] select,
  output itx_word_t word
);

  // The store is a function of the address rather than a table of elaborated constants, because
  // the Verilator release in use elaborates the program builders wrongly; synthesis folds it to a ROM.
  // Four stores of the upper address bits are chosen by a one-hot copy of the two lower bits.
  always_comb begin
    word = '0;
    for (int k = 0; k < 4; k++) begin
      logic [9:0] full;
      itx_word_t part;
      full = {address[9:2], 2'(k)};
      part = '0;
      if (full < 10'(STORE_WORDS)) begin
        part = store_word(int'(full));
      end
      if (select[k]) begin
        word = word | part;
      end
    end
  end

endmodule
