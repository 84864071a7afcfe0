// The hand-mapped compare, compiled with SYNTHESIS against cell models, on
// random pairs that differ in no bit, in one bit or in several.

module equal_groups_tb;
  parameter int WIDTH = 32;
  localparam int GROUPS = (WIDTH + 7) / 8;
  localparam int VECTORS = 2000;

  logic [WIDTH-1:0]  a, b;
  logic [GROUPS-1:0] equal, expected;
  int                errors = 0;

  equal_groups #(.WIDTH(WIDTH)) dut (.a(a), .b(b), .equal(equal));

  initial begin
    for (int v = 0; v < VECTORS; v++) begin
      for (int i = 0; i < WIDTH; i++) a[i] = 1'($urandom);
      b = a;
      case (v % 3)
        1: b[$urandom % WIDTH] ^= 1'b1;
        2: for (int i = 0; i < WIDTH; i++) if ($urandom % 8 == 0) b[i] ^= 1'b1;
        default: ;
      endcase
      for (int g = 0; g < GROUPS; g++) begin
        expected[g] = 1'b1;
        for (int i = 8 * g; i < 8 * g + 8 && i < WIDTH; i++) expected[g] &= a[i] == b[i];
      end
      #1;
      if (equal !== expected) begin
        errors++;
        if (errors <= 5) $display("ERROR: width %0d: %h against %h gave %b, expected %b", WIDTH, a, b, equal, expected);
      end
    end
    if (errors == 0) $display("PASS: width %0d, %0d vectors", WIDTH, VECTORS);
    else             $display("FAIL: width %0d, %0d of %0d vectors wrong", WIDTH, errors, VECTORS);
    $finish;
  end
endmodule
