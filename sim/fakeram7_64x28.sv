// Simulation model of the kit's single-port 64x28 RAM
module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] memory [64];

  string path;
  string stuck_text;
  int    stuck_bit;
  int    stuck_value;
  bit    stuck;

  // Planted stuck bit. The initial block declares nothing, so that %m is the
  // instance's own name and not that of a block inside it.
  initial begin
    path = $sformatf("%m");
    stuck = 1'b0;
    if ($value$plusargs("stuck_instance=%s", stuck_text)) begin
      for (int i = 0; i + stuck_text.len() <= path.len(); i++) begin
        if (path.substr(i, i + stuck_text.len() - 1) == stuck_text) begin
          stuck = 1'b1;
        end
      end
    end
    if (stuck) begin
      if (!$value$plusargs("stuck_bit=%d", stuck_bit) || !$value$plusargs("stuck_value=%d", stuck_value)) begin
        $fatal(1, "%m: +stuck_instance needs +stuck_bit and +stuck_value");
      end
      $display("%m: bit %0d stuck at %0d", stuck_bit, stuck_value);
    end
  end

  // A write leaves rd_out unchanged, and an unknown control spoils every word
  always @(posedge clk) begin
    logic [27:0] word;
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      for (int i = 0; i < 64; i++) begin
        memory[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in) begin
      word = memory[addr_in];
      if (stuck) begin
        word[stuck_bit] = 1'(stuck_value);
      end
      rd_out <= word;
    end
  end

endmodule
