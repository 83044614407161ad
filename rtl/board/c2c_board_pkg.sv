// Board logic definitions shared with the testbench.
package c2c_board_pkg;

  // MEMORY ENGINE PATTERN
  // Word addresses (byte address bits [27:3]), so the pattern depends only on the offset.
  function automatic logic [63:0] c2c_mem_pattern_word(input logic [31:0] seed,
                                                       input logic [24:0] base_word,
                                                       input logic [24:0] word);
    logic [24:0] offset;
    logic [31:0] x, y;
    offset = word - base_word;
    x = seed ^ {7'd0, offset};
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return {y ^ 32'h6A09E667, x};
  endfunction

endpackage
