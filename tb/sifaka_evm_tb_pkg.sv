// Test case files, expected packet streams and host link codes
package sifaka_evm_tb_pkg;

  // Ingress opcodes
  localparam logic [7:0] OP_WRITE     = 8'h01;
  localparam logic [7:0] OP_READ      = 8'h02;
  localparam logic [7:0] OP_PLAN      = 8'h03;
  localparam logic [7:0] OP_CAPTURE   = 8'h10;
  localparam logic [7:0] OP_DWELL_LOG = 8'h11;

  // Egress packet types
  localparam logic [7:0] TYPE_ACK      = 8'h81;
  localparam logic [7:0] TYPE_DATA     = 8'h82;
  localparam logic [7:0] TYPE_RESULT   = 8'h90;
  localparam logic [7:0] TYPE_CAPTURE  = 8'h91;
  localparam logic [7:0] TYPE_DWELL    = 8'h92;
  localparam logic [7:0] TYPE_TRAILER  = 8'hEE;
  localparam logic [63:0] TRAILER_WORD = 64'hEE00_0000_0000_0000;

  // Answer status codes
  localparam int STATUS_OK          = 0;
  localparam int STATUS_CORE_DOWN   = 1;
  localparam int STATUS_BAD_COMMAND = 2;
  localparam int STATUS_BAD_ADDRESS = 3;
  localparam int STATUS_BUSY        = 4;
  localparam int STATUS_OVERFLOW    = 5;

  // Register addresses
  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_CTRL           = 16'h0004;
  localparam logic [15:0] REG_STATUS         = 16'h0008;
  localparam logic [15:0] REG_SYMBOL_COUNT   = 16'h000C;
  localparam logic [15:0] REG_ACQ            = 16'h0010;
  localparam logic [15:0] REG_LOOP           = 16'h0014;
  localparam logic [15:0] REG_LOCK_THRESHOLD = 16'h0018;
  localparam logic [15:0] REG_SCHED_LEN      = 16'h001C;
  localparam logic [15:0] REG_CAPTURE_CTRL   = 16'h0020;
  localparam logic [15:0] REG_CAPTURE_STATUS = 16'h0024;
  localparam logic [15:0] REG_RESULT_DROPS   = 16'h0028;
  localparam logic [15:0] REG_DWELL_COUNT    = 16'h002C;
  localparam logic [15:0] REG_FRAME_COUNT    = 16'h0030;
  localparam logic [15:0] REG_BEAM           = 16'h0100;
  localparam logic [15:0] REG_SCHED          = 16'h0200;
  localparam logic [15:0] REG_PLAN_STATUS    = 16'h8000;
  localparam logic [15:0] REG_HOST_STATUS    = 16'h8004;

  localparam logic [31:0] ID_VALUE   = 32'h51FA_0100;
  localparam logic [31:0] BEAM_RESET = 32'h0010_0400;

  function automatic logic [63:0] command(logic [7:0] opcode, logic [7:0] tag,
                                          logic [15:0] address, logic [31:0] data);
    return {opcode, tag, address, data};
  endfunction

  // Rings per modulation code, code 7 acting as QPSK
  function automatic int ring_count(logic [2:0] modulation);
    case (modulation)
      3'd2:    return 2;
      3'd3:    return 3;
      3'd4:    return 4;
      3'd5:    return 6;
      3'd6:    return 8;
      default: return 1;
    endcase
  endfunction

  // Frame length in symbols of a beam table entry
  function automatic int frame_symbols(logic [31:0] beam);
    int slots;
    int spacing;
    slots = beam[15:8];
    spacing = beam[20:16];
    if (slots < 4)
      slots = 4;
    if (spacing == 0)
      spacing = 16;
    if (!beam[24])
      return 90 + 90 * slots;
    return 90 + 90 * slots + 36 * ((slots - 1) / spacing);
  endfunction

  function automatic bit is_comment(string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#")
        return 1;
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r")
        return 0;
    end
    return 1;
  endfunction

  // One egress packet as received
  class egress_packet;
    logic [63:0] words[$];
    bit cut;
    realtime start;
  endclass

  // One class of egress packets, compared in order. Mask bit 1 = compare.
  class expected_stream;
    string name;
    logic [63:0] data[$];
    logic [63:0] mask[$];
    int first[$];
    int length[$];
    int next;
    int skipped;

    function new(string stream_name);
      name = stream_name;
      next = 0;
      skipped = 0;
    endfunction

    function string load(string path);
      int fd;
      int words;
      int position;
      string line;
      logic [63:0] value;
      logic [63:0] care;

      fd = $fopen(path, "r");
      if (fd == 0)
        return {"cannot read ", path};
      while (!$feof(fd)) begin
        line = "";
        if ($fgets(line, fd) == 0)
          break;
        if (is_comment(line))
          continue;
        if ($sscanf(line, "%h %h", value, care) != 2) begin
          $fclose(fd);
          return {"bad line in ", path, ": ", line};
        end
        data.push_back(value);
        mask.push_back(care);
      end
      $fclose(fd);

      // Packet boundaries from each header
      position = 0;
      while (position < data.size()) begin
        case (data[position][63:56])
          TYPE_RESULT, TYPE_CAPTURE, TYPE_DWELL:
            words = 1 + int'(data[position][47:32]);
          default:
            words = 1;
        endcase
        if (position + words > data.size())
          return $sformatf("%s: packet at word %0d runs past the end", path, position);
        first.push_back(position);
        length.push_back(words);
        position += words;
      end
      return "";
    endfunction

    function int packets();
      return first.size();
    endfunction

    function string compare(int packet, logic [63:0] words[$]);
      int base;
      base = first[packet];
      if (words.size() != length[packet])
        return $sformatf("%s packet %0d: expected %0d words, got %0d (header %016h)",
                         name, packet, length[packet], words.size(), words[0]);
      for (int w = 0; w < words.size(); w++)
        if (((words[w] ^ data[base + w]) & mask[base + w]) != 0 || $isunknown(words[w] & mask[base + w]))
          return $sformatf("%s packet %0d word %0d: expected %016h mask %016h, got %016h",
                           name, packet, w, data[base + w], mask[base + w], words[w]);
      return "";
    endfunction

    // Take the next packet. With skipping allowed, the packet is placed by its
    // header (frame_seq and dwell fields of a result) and the packets passed
    // over count as dropped.
    function string take(logic [63:0] words[$], bit allow_skip);
      string mismatch;
      int packet;
      if (next >= packets())
        return $sformatf("%s: extra packet beyond the %0d expected (header %016h)",
                         name, packets(), words[0]);
      packet = next;
      if (allow_skip)
        for (int later = next; later < packets(); later++)
          if (((words[0] ^ data[first[later]]) & mask[first[later]]) == 0) begin
            packet = later;
            break;
          end
      mismatch = compare(packet, words);
      skipped += packet - next;
      next = packet + 1;
      return mismatch;
    endfunction

    // Take an answer by its tag. Answers that the host side gives alone may
    // overtake answers from the core, so answers are matched by tag, and each
    // expected answer is taken once.
    bit taken[int];
    function string take_by_tag(logic [63:0] words[$]);
      string mismatch;
      for (int packet = 0; packet < packets(); packet++)
        if (!taken.exists(packet) && data[first[packet]][55:48] == words[0][55:48]) begin
          taken[packet] = 1;
          next++;
          return compare(packet, words);
        end
      return $sformatf("%s: no expected answer left with tag %02h (header %016h)",
                       name, words[0][55:48], words[0]);
    endfunction

    function bit done();
      return next >= packets();
    endfunction
  endclass

  // Stimulus and expected results of one test case
  class sifaka_case;
    string name;
    logic [24:0] samples[$];
    longint command_cycle[$];
    logic [63:0] command_word[$];
    expected_stream results;
    expected_stream readouts;
    expected_stream answers;
    int frame_starts[$];
    int egress_hold[$];
    int stop_window[$];

    function new(string case_name);
      name = case_name;
      results = new("results");
      readouts = new("readouts");
      answers = new("answers");
    endfunction

    function string load(string root);
      string folder;
      string path;
      string line;
      string error;
      int fd;
      longint cycle;
      logic [63:0] word;
      logic [31:0] sample;

      folder = {root, "/", name};

      // Samples
      path = {folder, "/samples.hex"};
      fd = $fopen(path, "r");
      if (fd == 0)
        return {"cannot read ", path};
      while (!$feof(fd)) begin
        line = "";
        if ($fgets(line, fd) == 0)
          break;
        if (is_comment(line))
          continue;
        if ($sscanf(line, "%h", sample) != 1) begin
          $fclose(fd);
          return {"bad line in ", path, ": ", line};
        end
        samples.push_back(sample[24:0]);
      end
      $fclose(fd);
      if (samples.size() == 0)
        return {path, " holds no samples"};

      // Host commands
      path = {folder, "/commands.txt"};
      fd = $fopen(path, "r");
      if (fd == 0)
        return {"cannot read ", path};
      while (!$feof(fd)) begin
        line = "";
        if ($fgets(line, fd) == 0)
          break;
        if (is_comment(line))
          continue;
        if ($sscanf(line, "%d %h", cycle, word) != 2) begin
          $fclose(fd);
          return {"bad line in ", path, ": ", line};
        end
        if (command_cycle.size() > 0 && cycle < command_cycle[$]) begin
          $fclose(fd);
          return {"commands out of cycle order in ", path};
        end
        command_cycle.push_back(cycle);
        command_word.push_back(word);
      end
      $fclose(fd);

      // Frame starts, the egress hold and the stop window from the description, where given
      path = {folder, "/case.txt"};
      fd = $fopen(path, "r");
      if (fd != 0) begin
        while (!$feof(fd)) begin
          line = "";
          if ($fgets(line, fd) == 0)
            break;
          if (line.len() > 14 && line.substr(0, 11) == "Frame starts")
            read_numbers(line, frame_starts);
          if (line.len() > 13 && line.substr(0, 10) == "Egress hold")
            read_numbers(line, egress_hold);
          if (line.len() > 13 && line.substr(0, 10) == "Stop window")
            read_numbers(line, stop_window);
        end
        $fclose(fd);
      end

      // Expected streams
      error = results.load({folder, "/expected_results.txt"});
      if (error != "")
        return error;
      error = readouts.load({folder, "/expected_readouts.txt"});
      if (error != "")
        return error;
      error = answers.load({folder, "/expected_answers.txt"});
      return error;
    endfunction

    // Decimal numbers after the colon of a line
    function void read_numbers(string line, ref int numbers[$]);
      int value;
      bit in_number;
      bit started;
      started = 0;
      in_number = 0;
      value = 0;
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == ":")
          started = 1;
        else if (started && line[i] >= "0" && line[i] <= "9") begin
          value = value * 10 + (line[i] - "0");
          in_number = 1;
        end else if (in_number) begin
          numbers.push_back(value);
          value = 0;
          in_number = 0;
        end
      end
      if (in_number)
        numbers.push_back(value);
    endfunction

    // Frames in one cycle of the hop schedule that the setup writes
    function int schedule_frames();
      int length;
      int frames[32];
      int total;
      length = 1;
      for (int i = 0; i < 32; i++)
        frames[i] = 1;
      foreach (command_word[i])
        if (command_cycle[i] == 0 && command_word[i][63:56] == OP_WRITE) begin
          if (command_word[i][47:32] == REG_SCHED_LEN)
            length = command_word[i][5:0] == 0 ? 1 : int'(command_word[i][5:0]);
          if (command_word[i][47:32] >= REG_SCHED && command_word[i][47:32] < REG_SCHED + 128)
            frames[(command_word[i][47:32] - REG_SCHED) / 4] = command_word[i][15:8] == 0 ? 1 : int'(command_word[i][15:8]);
        end
      total = 0;
      for (int i = 0; i < length && i < 32; i++)
        total += frames[i];
      return total;
    endfunction

    // Samples to step back at the end of the stream so that it goes on with
    // frames and dwells where the analyzer expects them
    function int loop_distance();
      int cycle;
      int last;
      cycle = schedule_frames();
      last = frame_starts.size() - 1;
      if (last < cycle)
        return 0;
      return frame_starts[last] - frame_starts[last % cycle];
    endfunction

    function int setup_commands();
      int count;
      count = 0;
      foreach (command_cycle[i])
        if (command_cycle[i] == 0)
          count++;
      return count;
    endfunction

    function bit uses_tag(logic [7:0] tag);
      foreach (command_word[i])
        if (command_word[i][55:48] == tag)
          return 1;
      return 0;
    endfunction
  endclass

endpackage
