module cat_pack_run_field (
  input  logic [2:0]  start_row,
  input  logic [6:0]  length,
  input  logic        copy,
  input  logic [3:0]  symbol,
  input  logic [2:0]  index_bits,
  output logic [17:0] value,
  output logic [4:0]  width
);

  logic [2:0] magnitude;
  logic [3:0] code_width;
  logic       has_mode;
  logic       copy_run;
  logic [3:0] prefix;
  logic [2:0] prefix_width;

  // the exp-golomb code of length - 1 is length itself in 2 floor(log2(length)) + 1 bits
  always_comb begin
    magnitude = '0;
    for (int b = 1; b < 7; b++) begin
      if (length[b]) begin
        magnitude = 3'(b);
      end
    end
    code_width = {magnitude, 1'b1};
  end

  // a copy run carries only its mode bit, an index run a 0 and its value
  always_comb begin
    has_mode     = start_row != 3'd0;
    copy_run     = has_mode && copy;
    prefix       = copy_run ? 4'd1 : symbol;
    prefix_width = 3'(has_mode) + (copy_run ? 3'd0 : index_bits);
    value        = ({14'b0, prefix} << code_width) | {11'b0, length};
    width        = 5'(prefix_width) + 5'(code_width);
  end

endmodule
