// The crossbar's half multiplexer, compiled with SYNTHESIS against cell models,
// on random data: data[select] for every select below LINKS and zero for
// select 11, then cleared, or ORed with merge.

module half_multiplexer_tb;
  parameter int LINKS = 10;
  parameter bit MERGE = 1'b0;
  localparam int WIDTH = 9;
  localparam int VECTORS = 64;

  logic [LINKS-1:0][WIDTH-1:0] data;
  logic [3:0]                  select;
  logic                        clear;
  logic [WIDTH-1:0]            merge;
  logic [WIDTH-1:0]            selected, expected;
  int                          errors = 0;
  int                          checked = 0;

  half_multiplexer #(.LINKS(LINKS), .WIDTH(WIDTH), .MERGE(MERGE)) dut (
    .data(data), .select(select), .clear(clear), .merge(merge), .selected(selected)
  );

  initial begin
    for (int s = 0; s <= 11; s++) begin
      if (s >= LINKS && s != 11) continue;
      for (int v = 0; v < VECTORS; v++) begin
        select = 4'(s);
        clear  = 1'($urandom);
        merge  = (v % 4 == 0) ? '0 : WIDTH'($urandom);
        for (int k = 0; k < LINKS; k++) data[k] = WIDTH'($urandom);
        expected = (s < LINKS) ? data[s] : '0;
        if (MERGE)      expected |= merge;
        else if (clear) expected = '0;
        #1;
        checked++;
        if (selected !== expected) begin
          errors++;
          if (errors <= 5)
            $display("ERROR: %0d links, merge %0d, select %0d, clear %0d: got %h, expected %h",
                     LINKS, MERGE, s, clear, selected, expected);
        end
      end
    end
    if (errors == 0) $display("PASS: half of %0d links, merge %0d, %0d vectors", LINKS, MERGE, checked);
    else             $display("FAIL: half of %0d links, merge %0d, %0d of %0d vectors wrong",
                              LINKS, MERGE, errors, checked);
    $finish;
  end
endmodule
