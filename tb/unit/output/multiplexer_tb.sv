// The hand-mapped link multiplexer, compiled with SYNTHESIS against cell models,
// gives data[select] for every select below LINKS, on random data.

module multiplexer_tb;
  parameter int LINKS = 20;
  localparam int WIDTH = 9;
  localparam int VECTORS = 64;

  logic [LINKS-1:0][WIDTH-1:0] data;
  logic [4:0]                  select;
  logic [WIDTH-1:0]            selected;
  int                          errors = 0;
  int                          checked = 0;

  link_multiplexer #(.LINKS(LINKS), .WIDTH(WIDTH)) dut (
    .data(data), .select(select), .selected(selected)
  );

  initial begin
    for (int s = 0; s < LINKS; s++) begin
      for (int v = 0; v < VECTORS; v++) begin
        select = 5'(s);
        for (int k = 0; k < LINKS; k++) data[k] = WIDTH'($urandom);
        #1;
        checked++;
        if (selected !== data[s]) begin
          errors++;
          if (errors <= 5)
            $display("ERROR: %0d links, select %0d: got %h, expected %h", LINKS, s, selected, data[s]);
        end
      end
    end
    if (errors == 0) $display("PASS: %0d links, %0d vectors", LINKS, checked);
    else             $display("FAIL: %0d links, %0d of %0d vectors wrong", LINKS, errors, checked);
    $finish;
  end
endmodule
