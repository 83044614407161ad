// Behavioural ECP5 18 Kb block RAM in the configurations that synthesis gives the image.
`timescale 1ps / 1ps
// Simulation model only: procedural style and unused vendor parameters are intended
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
module DP16KD #(
  parameter int DATA_WIDTH_A = 18,
  parameter int DATA_WIDTH_B = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter GSR                 = "ENABLED",
  parameter INIT_DATA           = "STATIC",
  parameter [319:0] INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0,
  parameter [319:0] INITVAL_04 = '0, INITVAL_05 = '0, INITVAL_06 = '0, INITVAL_07 = '0,
  parameter [319:0] INITVAL_08 = '0, INITVAL_09 = '0, INITVAL_0A = '0, INITVAL_0B = '0,
  parameter [319:0] INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0, INITVAL_0F = '0,
  parameter [319:0] INITVAL_10 = '0, INITVAL_11 = '0, INITVAL_12 = '0, INITVAL_13 = '0,
  parameter [319:0] INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0,
  parameter [319:0] INITVAL_18 = '0, INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0,
  parameter [319:0] INITVAL_1C = '0, INITVAL_1D = '0, INITVAL_1E = '0, INITVAL_1F = '0,
  parameter [319:0] INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0, INITVAL_23 = '0,
  parameter [319:0] INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0,
  parameter [319:0] INITVAL_28 = '0, INITVAL_29 = '0, INITVAL_2A = '0, INITVAL_2B = '0,
  parameter [319:0] INITVAL_2C = '0, INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0,
  parameter [319:0] INITVAL_30 = '0, INITVAL_31 = '0, INITVAL_32 = '0, INITVAL_33 = '0,
  parameter [319:0] INITVAL_34 = '0, INITVAL_35 = '0, INITVAL_36 = '0, INITVAL_37 = '0,
  parameter [319:0] INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0,
  parameter [319:0] INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA,
  input  logic CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB,
  input  logic CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // CONFIGURATION
  // Both ports have one width, 9, 18 or 36 (pseudo dual port: A writes, B reads, both data
  // buses carry the word), with no output register, an asynchronous output reset and no
  // initial contents. Anything else stops the simulation rather than run on a wrong model.
  localparam int WIDTH = DATA_WIDTH_A;
  localparam int DEPTH = 18432 / WIDTH;
  localparam int LOW   = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : 3;   // lowest address pin
  localparam int BYTES = WIDTH / 9;

  localparam [319:0] INIT_ANY =
    INITVAL_00 | INITVAL_01 | INITVAL_02 | INITVAL_03 | INITVAL_04 | INITVAL_05 | INITVAL_06 |
    INITVAL_07 | INITVAL_08 | INITVAL_09 | INITVAL_0A | INITVAL_0B | INITVAL_0C | INITVAL_0D |
    INITVAL_0E | INITVAL_0F | INITVAL_10 | INITVAL_11 | INITVAL_12 | INITVAL_13 | INITVAL_14 |
    INITVAL_15 | INITVAL_16 | INITVAL_17 | INITVAL_18 | INITVAL_19 | INITVAL_1A | INITVAL_1B |
    INITVAL_1C | INITVAL_1D | INITVAL_1E | INITVAL_1F | INITVAL_20 | INITVAL_21 | INITVAL_22 |
    INITVAL_23 | INITVAL_24 | INITVAL_25 | INITVAL_26 | INITVAL_27 | INITVAL_28 | INITVAL_29 |
    INITVAL_2A | INITVAL_2B | INITVAL_2C | INITVAL_2D | INITVAL_2E | INITVAL_2F | INITVAL_30 |
    INITVAL_31 | INITVAL_32 | INITVAL_33 | INITVAL_34 | INITVAL_35 | INITVAL_36 | INITVAL_37 |
    INITVAL_38 | INITVAL_39 | INITVAL_3A | INITVAL_3B | INITVAL_3C | INITVAL_3D | INITVAL_3E |
    INITVAL_3F;

  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B || !(WIDTH == 9 || WIDTH == 18 || WIDTH == 36))
      $fatal(1, "DP16KD model: widths %0d and %0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || RESETMODE != "ASYNC")
      $fatal(1, "DP16KD model: output registers and synchronous reset not modelled");
    if (INIT_ANY != '0)
      $fatal(1, "DP16KD model: initial contents not modelled");
  end

  // PINS
  logic [13:0] address_a, address_b;
  logic [17:0] data_in_a, data_in_b;
  logic [17:0] data_out_a = '0;
  logic [35:0] data_out_b = '0;   // both data buses at 36 bits
  logic        clock_a, clock_b;
  logic        select_a, select_b;

  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                      DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                      DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDTH == 36 ? data_out_b[17:0] : data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDTH == 36 ? data_out_b[35:18] : data_out_b[17:0];

  assign clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  assign clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;

  // A chip-select decode "0bXYZ" has its three digits in the low bit of their characters
  assign select_a = {CSA2, CSA1, CSA0} == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
  assign select_b = {CSB2, CSB1, CSB0} == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};

  // STORE
  logic [WIDTH-1:0] memory [DEPTH];

  initial for (int i = 0; i < DEPTH; i++) memory[i] = '0;

  // Byte enables sit on the address pins below the word address: AD[1:0] at 18 bits,
  // AD[3:0] at 36. A 9-bit word has none.
  function automatic logic [WIDTH-1:0] merge(input logic [WIDTH-1:0] old_word,
                                             input logic [WIDTH-1:0] new_word,
                                             input logic [13:0] address);
    logic [WIDTH-1:0] word = old_word;
    for (int b = 0; b < BYTES; b++)
      if (BYTES == 1 || address[b])
        word[9 * b +: 9] = new_word[9 * b +: 9];
    return word;
  endfunction

  // PORT A
  always @(posedge clock_a or posedge RSTA) begin
    if (RSTA) begin
      data_out_a <= '0;
    end else if (CEA && select_a && WEA) begin
      memory[address_a[13:LOW]] <= merge(memory[address_a[13:LOW]],
                                         WIDTH'(WIDTH == 36 ? {data_in_b, data_in_a} : 36'(data_in_a)),
                                         address_a);
      if (WRITEMODE_A == "WRITETHROUGH")
        data_out_a <= 18'(merge(memory[address_a[13:LOW]], WIDTH'(data_in_a), address_a));
      else if (WRITEMODE_A == "READBEFOREWRITE")
        data_out_a <= 18'(memory[address_a[13:LOW]]);
    end else if (CEA && select_a) begin
      data_out_a <= 18'(memory[address_a[13:LOW]]);
    end
  end

  // PORT B
  always @(posedge clock_b or posedge RSTB) begin
    if (RSTB) begin
      data_out_b <= '0;
    end else if (CEB && select_b && WEB) begin
      memory[address_b[13:LOW]] <= merge(memory[address_b[13:LOW]], WIDTH'(data_in_b), address_b);
      if (WRITEMODE_B == "WRITETHROUGH")
        data_out_b <= 36'(merge(memory[address_b[13:LOW]], WIDTH'(data_in_b), address_b));
      else if (WRITEMODE_B == "READBEFOREWRITE")
        data_out_b <= 36'(memory[address_b[13:LOW]]);
    end else if (CEB && select_b) begin
      data_out_b <= 36'(memory[address_b[13:LOW]]);
    end
  end

endmodule
