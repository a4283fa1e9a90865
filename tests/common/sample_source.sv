// Digitizer model: plays a case's sample stream on the clock of its plan
`timescale 1ns/1ps
module sample_source #(
  parameter bit IDLE_UNKNOWN = 0,
  parameter real DRIVE_DELAY_NS = 0.1
) (
  input  logic        clk_a,
  input  logic        clk_b,
  output logic        smp_valid,
  output logic [11:0] smp_i,
  output logic [11:0] smp_q
);

  // Case contents
  logic [24:0] samples[$];
  int frame_starts[$];
  logic [63:0] setup_words[$];
  int frame_samples = 0;
  int loop_distance = 0;

  // Stream state: sent counts every sample given to the port, index is its line in the case
  int plan = 0;
  bit running = 0;
  longint sent = 0;
  int index = 0;
  int loops = 0;

  initial idle();

  function automatic void idle();
    smp_valid = 1'b0;
    smp_i = IDLE_UNKNOWN ? 'x : '0;
    smp_q = IDLE_UNKNOWN ? 'x : '0;
  endfunction

  function automatic void parse_frame_starts(string line);
    int colon;
    int first;
    int value;
    string rest;
    colon = -1;
    for (int i = 0; i < line.len(); i++)
      if (colon < 0 && line[i] == ":")
        colon = i;
    rest = line.substr(colon + 1, line.len() - 1);
    first = 0;
    for (int i = 0; i <= rest.len(); i++)
      if (i == rest.len() || rest[i] == ",") begin
        if (i > first && $sscanf(rest.substr(first, i - 1), "%d", value) == 1)
          frame_starts.push_back(value);
        first = i + 1;
      end
  endfunction

  // Returns an empty string when the case is whole, else what is missing
  function automatic string load(string folder);
    int fd;
    int cycle;
    int sched_len;
    int frames_per_cycle;
    int sched_frames[32];
    string line;
    logic [63:0] word;
    logic [24:0] value;

    fd = $fopen({folder, "/samples.hex"}, "r");
    if (fd == 0)
      return {"no ", folder, "/samples.hex"};
    while ($fgets(line, fd))
      if (line.len() > 0 && line[0] != "#" && $sscanf(line, "%h", value) == 1)
        samples.push_back(value);
    $fclose(fd);

    fd = $fopen({folder, "/case.txt"}, "r");
    if (fd == 0)
      return {"no ", folder, "/case.txt"};
    while ($fgets(line, fd))
      if (line.len() > 12 && line.substr(0, 11) == "Frame starts")
        parse_frame_starts(line);
    $fclose(fd);

    // Setup commands, and the hop-schedule cycle that they configure
    sched_len = 1;
    foreach (sched_frames[i])
      sched_frames[i] = 1;
    fd = $fopen({folder, "/commands.txt"}, "r");
    if (fd == 0)
      return {"no ", folder, "/commands.txt"};
    while ($fgets(line, fd))
      if (line.len() > 0 && line[0] != "#" && $sscanf(line, "%d %h", cycle, word) == 2 && cycle == 0) begin
        setup_words.push_back(word);
        if (word[63:56] == 8'h01 && word[47:32] == 16'h001C)
          sched_len = (word[5:0] == 0) ? 1 : int'(word[5:0]);
        if (word[63:56] == 8'h01 && word[47:32] >= 16'h0200 && word[47:32] < 16'h0280)
          sched_frames[int'((word[47:32] - 16'h0200) >> 2)] = int'(word[15:8]);
      end
    $fclose(fd);

    if (samples.size() == 0 || frame_starts.size() < 2)
      return {"no samples or frame starts in ", folder};
    frame_samples = frame_starts[1] - frame_starts[0];
    for (int i = 1; i < frame_starts.size(); i++)
      if (frame_starts[i] - frame_starts[i - 1] != frame_samples)
        return "frames of more than one length";
    frames_per_cycle = 0;
    for (int i = 0; i < sched_len; i++)
      frames_per_cycle += sched_frames[i];
    loop_distance = frames_per_cycle * frame_samples;
    if (samples.size() - loop_distance <= frame_starts[0])
      return "the stream holds less than one hop-schedule cycle";
    return "";
  endfunction

  // Past its end the stream steps back a whole schedule cycle, so frames and dwells go on
  function automatic void step();
    if (!running) begin
      idle();
      return;
    end
    smp_valid = samples[index][24];
    smp_i = samples[index][23:12];
    smp_q = samples[index][11:0];
    sent++;
    index++;
    if (index == samples.size()) begin
      index -= loop_distance;
      loops++;
    end
  endfunction

  always @(posedge clk_a)
    if (plan == 0) begin
      #(DRIVE_DELAY_NS);
      step();
    end

  always @(posedge clk_b)
    if (plan == 1) begin
      #(DRIVE_DELAY_NS);
      step();
    end

  function automatic void start();
    running = 1;
    sent = 0;
    index = 0;
    loops = 0;
  endfunction

  function automatic void stop();
    running = 0;
  endfunction

  // Position of the sample on the port within its frame, from the frame's SOF centre
  function automatic int frame_offset();
    longint position;
    position = sent - 1 - frame_starts[0];
    return int'(((position % frame_samples) + frame_samples) % frame_samples);
  endfunction

endmodule
