// The transmitter's header byte multiplexer, compiled with SYNTHESIS against
// cell models, on random data: data[select] for every select, or zero when
// cleared.

module header_multiplexer_tb;
  localparam int WIDTH = 8;
  localparam int VECTORS = 64;

  logic [15:0][WIDTH-1:0] data;
  logic [3:0]             select;
  logic                   clear;
  logic [WIDTH-1:0]       selected, expected;
  int                     errors = 0;
  int                     checked = 0;

  header_multiplexer #(.WIDTH(WIDTH)) dut (
    .data(data), .select(select), .clear(clear), .selected(selected)
  );

  initial begin
    for (int s = 0; s < 16; s++) begin
      for (int v = 0; v < VECTORS; v++) begin
        select = 4'(s);
        clear  = 1'($urandom);
        for (int k = 0; k < 16; k++) data[k] = WIDTH'($urandom);
        expected = clear ? '0 : data[s];
        #1;
        checked++;
        if (selected !== expected) begin
          errors++;
          if (errors <= 5)
            $display("ERROR: header select %0d, clear %0d: got %h, expected %h", s, clear, selected, expected);
        end
      end
    end
    if (errors == 0) $display("PASS: header multiplexer, %0d vectors", checked);
    else             $display("FAIL: header multiplexer, %0d of %0d vectors wrong", errors, checked);
    $finish;
  end
endmodule
