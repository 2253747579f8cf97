package memtest_pkg;

  // MEMORIES
  localparam int MEMORIES      = 12;
  localparam int PORTS         = 2;
  localparam int PHASE1_CYCLES = 23 * 512;
  localparam int PHASE2_CYCLES = 23 * 256;
  localparam int STREAM_CYCLES = PHASE1_CYCLES + PHASE2_CYCLES;
  localparam int QUIET_CYCLES  = 2;
  localparam int ENABLE_CYCLES = STREAM_CYCLES + 2 * QUIET_CYCLES;
  localparam int ELEMENTS      = 13;

  function automatic string memory_name(input int number);
    case (number)
      0: return "u_tap_ram0";
      1: return "u_tap_ram1";
      2: return "u_tap_ram2";
      3: return "u_tap_ram3";
      4: return "u_rx_buf0";
      5: return "u_rx_buf1";
      6: return "u_tx_buf0";
      7: return "u_tx_buf1";
      8: return "u_coef_ram0";
      9: return "u_coef_ram1";
      10: return "u_bit_ram0";
      default: return "u_bit_ram1";
    endcase
  endfunction

  function automatic int memory_words(input int number);
    return (number >= 4 && number <= 7) ? 512 : 256;
  endfunction

  function automatic int memory_width(input int number);
    return (number <= 3 || number >= 10) ? 32 : 64;
  endfunction

  function automatic int memory_ports(input int number);
    return number <= 3 ? 2 : 1;
  endfunction

  // A name matches where it is not followed by a letter, a digit or "_port", since u_rx_buf0_port is the
  // buffer's arbiter and not its memory.
  function automatic int memory_number(input string path);
    int found;
    int hits;
    string name;
    string rest;
    byte next;
    found = -1;
    hits = 0;
    for (int number = 0; number < MEMORIES; number++) begin
      name = memory_name(number);
      for (int i = 0; i + name.len() <= path.len(); i++) begin
        if (path.substr(i, i + name.len() - 1) != name) continue;
        rest = path.substr(i + name.len(), path.len() - 1);
        next = (i + name.len() < path.len()) ? path.getc(i + name.len()) : 8'd0;
        if ((next >= "a" && next <= "z") || (next >= "A" && next <= "Z") || (next >= "0" && next <= "9")) continue;
        if (rest.len() >= 5 && rest.substr(0, 4) == "_port") continue;
        found = number;
        hits++;
        break;
      end
    end
    return hits == 1 ? found : -1;
  endfunction

  // REFERENCE STREAM
  localparam int OP_NONE  = 0;
  localparam int OP_READ  = 1;
  localparam int OP_WRITE = 2;

  function automatic int element_ops(input int element);
    case (element % 6)
      0: return element == 12 ? 3 : 1;
      5: return 1;
      default: return 2;
    endcase
  endfunction

  function automatic logic [63:0] ones(input int width);
    return width == 64 ? '1 : (64'd1 << width) - 64'd1;
  endfunction

  // Bit i of a checkerboard word is set where i[0] differs from a[0].
  function automatic logic [63:0] pattern(input int background, input int polarity, input int address,
                                          input int width);
    logic [63:0] word;
    word = polarity[0] ? '1 : '0;
    if (background[0]) word = word ^ (address[0] ? {32{2'b01}} : {32{2'b10}});
    return word & ones(width);
  endfunction

  // Operation at one port of one memory in cycle index (0 to 17,663) of the stream, with the element and
  // address it belongs to. data is the written word, or the expected word of a read.
  function automatic void stream_op(input int number, input int port, input int index, output int op,
                                    output int element, output int address, output logic [63:0] data,
                                    output logic [63:0] mask);
    /* verilator no_inline_task */
    int span;
    int position;
    int start;
    int operations;
    int step;
    int slot;
    int background;
    int polarity;
    int width;
    logic is_read;
    op = OP_NONE;
    element = 0;
    address = 0;
    data = '0;
    mask = '0;
    width = memory_width(number);
    if (index < 0 || index >= STREAM_CYCLES) return;

    // Phase and port
    if (index < PHASE1_CYCLES) begin
      if (port != 0) return;
      span = 512;
      position = index;
    end else begin
      if (number > 3 || port != 1) return;
      span = 256;
      position = index - PHASE1_CYCLES;
    end

    // Element and address
    start = 0;
    element = 0;
    while (position >= start + element_ops(element) * span) begin
      start += element_ops(element) * span;
      element++;
    end
    operations = element_ops(element);
    step = (position - start) / operations;
    slot = (position - start) % operations;
    address = (element % 6 == 3 || element % 6 == 4) ? span - 1 - step : step;
    if (address >= memory_words(number)) return;

    // Operation
    background = element >= 6 ? 1 : 0;
    mask = ones(width);
    if (element == 12) begin
      case (slot)
        0: begin is_read = 1'b1; data = pattern(1, 0, address, width); end
        1: begin
          is_read = 1'b0;
          data = pattern(1, 1, address, width);
          mask = (address[0] ? {32{2'b10}} : {32{2'b01}}) & ones(width);
        end
        default: begin is_read = 1'b1; data = ones(width); end
      endcase
    end else begin
      case (element % 6)
        0: begin is_read = 1'b0; polarity = 0; end
        1, 3: begin is_read = slot == 0; polarity = slot; end
        2, 4: begin is_read = slot == 0; polarity = 1 - slot; end
        default: begin is_read = 1'b1; polarity = 0; end
      endcase
      data = pattern(background, polarity, address, width);
    end
    op = is_read ? OP_READ : OP_WRITE;
    if (is_read) mask = '0;
  endfunction

  // Operations a full test gives one port of one memory
  function automatic int stream_count(input int number, input int port);
    if (port == 0) return 23 * memory_words(number);
    return number <= 3 ? PHASE2_CYCLES : 0;
  endfunction

  // Checksum of the stream at one port, as model/memtest.py computes it
  function automatic logic [31:0] stream_checksum(input int number, input int port);
    /* verilator no_inline_task */
    logic [31:0] sum;
    logic [31:0] term [5];
    int op;
    int element;
    int address;
    logic [63:0] data;
    logic [63:0] mask;
    sum = 32'h811C_9DC5;
    for (int index = 0; index < STREAM_CYCLES; index++) begin
      stream_op(number, port, index, op, element, address, data, mask);
      if (op == OP_NONE) continue;
      term[0] = 32'(index) | (32'(address) << 15) | (32'(element) << 24) | (32'(op) << 29);
      term[1] = data[31:0];
      term[2] = data[63:32];
      term[3] = mask[31:0];
      term[4] = mask[63:32];
      for (int i = 0; i < 5; i++) sum = (sum ^ term[i]) * 32'd16777619;
    end
    return sum;
  endfunction

  // FAULTS
  // Set by the bench, read by the memory models. A fault is active where its kind is not FAULT_NONE.
  localparam int FAULT_SLOTS      = 4;
  localparam int FAULT_NONE       = 0;
  localparam int FAULT_STUCK      = 1;   // cell (address, bit) holds value
  localparam int FAULT_TRANSITION = 2;   // cell (address, bit) cannot rise from 0 to 1
  localparam int FAULT_COUPLING   = 3;   // a rise of cell (address, bit) sets cell (other, bit) to value
  localparam int FAULT_DECODER    = 4;   // address other reaches the word of address
  localparam int FAULT_READ       = 5;   // read data bit of port is value
  localparam int FAULT_MASK       = 6;   // bit mask column bit of port is value

  int fault_kind    [FAULT_SLOTS] = '{default: 0};
  int fault_memory  [FAULT_SLOTS] = '{default: -1};
  int fault_port    [FAULT_SLOTS] = '{default: 0};
  int fault_address [FAULT_SLOTS] = '{default: 0};
  int fault_other   [FAULT_SLOTS] = '{default: 0};
  int fault_bit     [FAULT_SLOTS] = '{default: 0};
  int fault_value   [FAULT_SLOTS] = '{default: 0};

  // The models take their fault-free path unless the bench sets faults_on.
  bit faults_on = 1'b0;

  function automatic void clear_faults();
    for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
      fault_kind[slot] = FAULT_NONE;
      fault_memory[slot] = -1;
    end
    faults_on = 1'b0;
  endfunction

  // DATASHEET RULE
  // The bench arms the rule while test_mode is low and the clk domain is out of reset.
  bit rule_armed = 1'b0;

  // A unit bench that drives the pins at random clears this, and the models then only store and read.
  bit pins_watched = 1'b1;

  // MEASUREMENTS
  // Written by the models: enable windows (rising edges with the enable high, in a row), their
  // times, the operations that matched the reference stream and every complaint.
  int  models_seen      [MEMORIES]        = '{default: 0};
  int  enable_windows   [MEMORIES][PORTS] = '{default: '{default: 0}};
  int  enable_length    [MEMORIES][PORTS] = '{default: '{default: 0}};
  real enable_rise_ns   [MEMORIES][PORTS] = '{default: '{default: 0.0}};
  real enable_fall_ns   [MEMORIES][PORTS] = '{default: '{default: 0.0}};
  int  stream_matched   [MEMORIES][PORTS] = '{default: '{default: 0}};
  int  stream_errors    [MEMORIES][PORTS] = '{default: '{default: 0}};
  int  functional_in_test [MEMORIES]      = '{default: 0};
  int  rule_errors      = 0;
  int  model_errors     = 0;

endpackage
