// Pattern words of the board package for the seeds, bases and words of a vector file.
module tb_pattern_word;
  import c2c_board_pkg::*;

  initial begin
    string       vectors, words;
    int          in, out, got;
    logic [31:0] seed;
    logic [24:0] base, word;

    if (!$value$plusargs("vectors=%s", vectors) || !$value$plusargs("words=%s", words)) begin
      $display("FAIL no +vectors or +words");
      $finish;
    end
    in = $fopen(vectors, "r");
    out = $fopen(words, "w");
    while (!$feof(in)) begin
      got = $fscanf(in, "%h %h %h\n", seed, base, word);
      if (got == 3)
        $fdisplay(out, "%08h %07h %07h %016h", seed, base, word, c2c_mem_pattern_word(seed, base, word));
    end
    $fclose(in);
    $fclose(out);
    $finish;
  end
endmodule
