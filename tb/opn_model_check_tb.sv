// ==========================================================================
// opn_model_check_tb.sv: reference model against exact conversion vectors
// ==========================================================================

`timescale 1ns/1ps

module opn_model_check_tb;

  import opn_pkg::*;
  import opn_model_pkg::*;

  string       path;
  string       line;
  int          file;
  int          fields;
  int          passed;
  int          failed;
  int          corrupt;
  logic [3:0]  func;
  logic [3:0]  sew;
  logic [3:0]  mode;
  logic [3:0]  shift_vec;
  logic [7:0]  shift;
  logic [63:0] word;
  logic [31:0] shifts;
  logic [63:0] expected;
  logic [63:0] result;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/conversion_vectors.txt";
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = 0;
    end

    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot open %s", path);
      $finish;
    end

    passed = 0;
    failed = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line.getc(0) == "#") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h", func, sew, mode, shift_vec, shift, word, shifts, expected);
      if (fields != 8) begin
        $error("unreadable vector line: %s", line);
        failed++;
        continue;
      end

      // one flipped bit for the failure demonstration
      if (corrupt != 0 && passed + failed == 0) begin
        expected[0] = !expected[0];
      end

      if (func >= FUNC_NARROW_SRL) begin
        result = 64'(narrow_word(func, sew[1:0], mode[2:0], shift_vec[0], shift[5:0], word, shifts));
      end else begin
        result = widen_half(func, sew[1:0], word[31:0]);
      end

      if (result === expected) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 20) begin
          $display("MISMATCH func %0d sew %0d mode %0d shift_vec %0d shift %0d input %h shifts %h: model %h, expected %h",
                   func, sew, mode, shift_vec, shift, word, shifts, result, expected);
        end
      end
    end
    $fclose(file);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $error("model check failed");
    end
    $finish;
  end

endmodule
