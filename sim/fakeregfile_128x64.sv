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

  string fault_text;
  string fault_field;
  bit    fault_stuck;
  int    fault_stuck_word;
  int    fault_stuck_bit;
  int    fault_stuck_value;
  bit    fault_short;
  int    fault_short_word;
  int    fault_short_bit_a;
  int    fault_short_bit_b;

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

  // Field n of a plusarg's colon-separated text
  function automatic string field(string text, int n);
    int start;
    int count;
    string result;
    start = 0;
    count = 0;
    result = "";
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.substr(i, i) == ":") begin
        if (count == n) begin
          result = text.substr(start, i - 1);
        end
        count++;
        start = i + 1;
      end
    end
    return result;
  endfunction

  // Substring match
  function automatic bit contains(string text, string scope);
    bit found;
    found = 1'b0;
    for (int i = 0; i + scope.len() <= text.len(); i++) begin
      if (text.substr(i, i + scope.len() - 1) == scope) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  // Planted stuck cell and short, by +memory_stuck=SCOPE:WORD:BIT:VALUE and
  // +memory_short=SCOPE:WORD:BIT_A:BIT_B, with SCOPE matched within the instance name
  initial begin
    fault_stuck = 1'b0;
    fault_short = 1'b0;
    if ($value$plusargs("memory_stuck=%s", fault_text)) begin
      if (field(fault_text, 3) == "" || field(fault_text, 4) != "") begin
        $fatal(1, "%m: +memory_stuck needs SCOPE:WORD:BIT:VALUE, got %s", fault_text);
      end
      if (contains(plain_path($sformatf("%m")), plain_path(field(fault_text, 0)))) begin
        fault_stuck = 1'b1;
        fault_field = field(fault_text, 1);
        fault_stuck_word = fault_field.atoi();
        fault_field = field(fault_text, 2);
        fault_stuck_bit = fault_field.atoi();
        fault_field = field(fault_text, 3);
        fault_stuck_value = fault_field.atoi();
        if (fault_stuck_word < 0 || fault_stuck_word >= 128
            || fault_stuck_bit < 0 || fault_stuck_bit >= 64
            || fault_stuck_value < 0 || fault_stuck_value > 1) begin
          $fatal(1, "%m: +memory_stuck=%s is outside the memory", fault_text);
        end
        $display("%m: word %0d bit %0d stuck at %0d", fault_stuck_word, fault_stuck_bit, fault_stuck_value);
      end
    end
    if ($value$plusargs("memory_short=%s", fault_text)) begin
      if (field(fault_text, 3) == "" || field(fault_text, 4) != "") begin
        $fatal(1, "%m: +memory_short needs SCOPE:WORD:BIT_A:BIT_B, got %s", fault_text);
      end
      if (contains(plain_path($sformatf("%m")), plain_path(field(fault_text, 0)))) begin
        fault_short = 1'b1;
        fault_field = field(fault_text, 1);
        fault_short_word = fault_field.atoi();
        fault_field = field(fault_text, 2);
        fault_short_bit_a = fault_field.atoi();
        fault_field = field(fault_text, 3);
        fault_short_bit_b = fault_field.atoi();
        if (fault_short_word < 0 || fault_short_word >= 128
            || fault_short_bit_a < 0 || fault_short_bit_a >= 64
            || fault_short_bit_b < 0 || fault_short_bit_b >= 64) begin
          $fatal(1, "%m: +memory_short=%s is outside the memory", fault_text);
        end
        $display("%m: word %0d bits %0d and %0d shorted", fault_short_word,
                 fault_short_bit_a, fault_short_bit_b);
      end
    end
  end

  // Word with the planted faults, as written and as read. A short stores the AND of
  // its two bits in both.
  function automatic logic [63:0] faulty(logic [63:0] word, int address);
    logic [63:0] result;
    logic both;
    result = word;
    if (fault_short && address == fault_short_word) begin
      both = result[fault_short_bit_a] & result[fault_short_bit_b];
      result[fault_short_bit_a] = both;
      result[fault_short_bit_b] = both;
    end
    if (fault_stuck && address == fault_stuck_word) begin
      result[fault_stuck_bit] = 1'(fault_stuck_value);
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
      memory[waddr_in] <= faulty((memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in), int'(waddr_in));
    end
  end

  // Read, unknown on a collision with the write in the same cycle. The collision
  // is judged at the read edge, since rclk and wclk are one clock in every wrapper.
  always @(posedge rclk) begin
    logic [63:0] word;
    if ($isunknown(ren_in) || (ren_in && $isunknown(raddr_in))) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      word = faulty(memory[raddr_in], int'(raddr_in));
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
