// Load alignment and check

module dsp_core_load_align (
  input  logic [38:0] load_word,
  input  logic [6:0]  syndrome,
  input  logic [1:0]  offset,
  input  logic [2:0]  funct3,
  output logic [31:0] raw_value,
  output logic [31:0] corrected_value,
  output logic        error,
  output logic        uncorrectable
);

  logic [31:0] corrected_word;
  logic        corrected;

  // correct the word beside the raw path, from the syndrome that the core
  // registered with the word
  kdsp_secded_fix u_check (
    .raw          (load_word[31:0]),
    .syndrome     (syndrome),
    .data         (corrected_word),
    .error        (error),
    .corrected    (corrected),
    .uncorrectable(uncorrectable)
  );

  assign raw_value       = align(load_word[31:0], offset, funct3);
  assign corrected_value = align(corrected_word, offset, funct3);

  // pick the byte or halfword and extend it
  function automatic logic [31:0] align(input logic [31:0] word, input logic [1:0] position, input logic [2:0] size);
    logic [7:0]  byte_value;
    logic [15:0] half_value;
    byte_value = word[8*position +: 8];
    half_value = position[1] ? word[31:16] : word[15:0];
    case (size)
      3'b000:  align = {{24{byte_value[7]}}, byte_value};
      3'b001:  align = {{16{half_value[15]}}, half_value};
      3'b100:  align = {24'd0, byte_value};
      3'b101:  align = {16'd0, half_value};
      default: align = word;
    endcase
  endfunction

endmodule
