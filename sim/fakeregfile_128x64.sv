// Simulation model of the kit's 128x64 register file (one read, one write port)
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  string path;
  string stuck_text;
  int    stuck_bit;
  int    stuck_value;
  bit    stuck;

  // Instance names without escapes or u_ prefixes
  // A final netlist names the generated blocks u_gen_lane_pair[1] where the RTL has
  // gen_lane_pair[1], so both sides are compared without those prefixes.
  function automatic string plain_path(string text);
    string result;
    result = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "\\") begin
        continue;
      end
      if ((i == 0 || text[i - 1] == "." || text[i - 1] == "\\") && i + 1 < text.len()
          && text[i] == "u" && text[i + 1] == "_") begin
        i++;
        continue;
      end
      result = {result, text.substr(i, i)};
    end
    return result;
  endfunction

  // Planted stuck bit. The initial block declares nothing, so that %m is the
  // instance's own name and not that of a block inside it.
  initial begin
    path = plain_path($sformatf("%m"));
    stuck = 1'b0;
    if ($value$plusargs("stuck_instance=%s", stuck_text)) begin
      stuck_text = plain_path(stuck_text);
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

  // Write, with an unknown enable or address spoiling every word
  always @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int i = 0; i < 128; i++) begin
        memory[i] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read, unknown on a collision with the write in the same cycle. The collision
  // is judged at the read edge, since rclk and wclk are one clock in every wrapper.
  always @(posedge rclk) begin
    logic [63:0] word;
    if ($isunknown(ren_in) || (ren_in && $isunknown(raddr_in))) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      word = memory[raddr_in];
      if (wen_in && waddr_in == raddr_in) begin
        word = 'x;
      end
      if (stuck) begin
        word[stuck_bit] = 1'(stuck_value);
      end
      rdata_out <= word;
    end
  end

endmodule
