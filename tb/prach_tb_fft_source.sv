module prach_tb_fft_source (
  input  logic             clk,
  input  longint           cycle,
  input  logic [3:0]       ready,
  output logic [3:0]       valid,
  output logic [3:0]       first,
  output logic [3:0][1:0]  occasion,
  output logic [3:0][31:0] data
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CAPACITY = 1 << 16;
  localparam int MAX_STREAMS = CAPACITY / 839 + 8;
  localparam logic [35:0] EMPTY = '1;

  // BEATS
  logic [35:0] beats [4][CAPACITY];           // {0, first, occasion, data}
  logic [35:0] file_beats [CAPACITY];
  int count [4] = '{default: 0};
  int streams [4] = '{default: 0};
  int stream_position [4][MAX_STREAMS];
  int stream_file_occasion [4][MAX_STREAMS];  // 0 is the leading occasion that alignment drops
  int stream_index [4][MAX_STREAMS];

  // CONTROL
  bit running [4] = '{default: 0};
  int stop_at [4] = '{default: CAPACITY};
  int gap_percent [4] = '{default: 0};

  // PROGRESS
  int position [4] = '{default: 0};           // beat on offer, or the next one
  int taken [4] = '{default: 0};
  longint last_taken_cycle = 0;
  longint first_taken_cycle [4][MAX_STREAMS];

  initial begin
    valid = '0;
    first = '0;
    occasion = '0;
    data = '0;
  end

  // LOADING
  function automatic bit load(int port, string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 0;
    end
    $fclose(descriptor);
    for (int i = 0; i < CAPACITY; i++) begin
      file_beats[i] = EMPTY;
    end
    $readmemh(path, file_beats);
    for (int i = 0; i < CAPACITY; i++) begin
      beats[port][i] = file_beats[i];
    end
    count[port] = 0;
    while (count[port] < CAPACITY && beats[port][count[port]][35] == 1'b0) begin
      count[port]++;
    end
    index_streams(port);
    return count[port] > 0;
  endfunction

  function automatic void clear(int port);
    count[port] = 0;
    streams[port] = 0;
  endfunction

  function automatic void append(int port, bit first_beat, logic [1:0] number, logic [31:0] value);
    beats[port][count[port]] = {1'b0, first_beat, number, value};
    count[port]++;
  endfunction

  function automatic void append_stream(int port, logic [1:0] number, int length, logic [31:0] value);
    for (int k = 0; k < length; k++) begin
      append(port, k == 0, number, value);
    end
  endfunction

  // A new occasion starts when the number changes or after four streams with one number, and the file's
  // leading occasion gets index 0. A short stream is dropped by the design, so it gets no index.
  function automatic void index_streams(int port);
    int file_occasion;
    int index;
    int length;
    int next_start;
    logic [1:0] previous;
    streams[port] = 0;
    file_occasion = -1;
    index = 0;
    previous = 2'd0;
    for (int i = 0; i < count[port]; i++) begin
      if (beats[port][i][34]) begin
        next_start = i + 1;
        while (next_start < count[port] && !beats[port][next_start][34]) begin
          next_start++;
        end
        length = next_start - i;
        if (length >= 839) begin
          if (file_occasion < 0 || beats[port][i][33:32] != previous || index == 3) begin
            file_occasion++;
            index = 0;
          end else begin
            index++;
          end
          previous = beats[port][i][33:32];
          stream_position[port][streams[port]] = i;
          stream_file_occasion[port][streams[port]] = file_occasion;
          stream_index[port][streams[port]] = index;
          streams[port]++;
        end
      end
    end
  endfunction

  function automatic int position_of(int port, int file_occasion, int index);
    for (int s = 0; s < streams[port]; s++) begin
      if (stream_file_occasion[port][s] == file_occasion && stream_index[port][s] == index) begin
        return stream_position[port][s];
      end
    end
    return -1;
  endfunction

  function automatic int file_occasions(int port);
    if (streams[port] == 0) begin
      return 0;
    end
    return stream_file_occasion[port][streams[port] - 1] + 1;
  endfunction

  function automatic int stream_of(int port, int beat);
    int found;
    found = -1;
    for (int s = 0; s < streams[port]; s++) begin
      if (stream_position[port][s] <= beat) begin
        found = s;
      end
    end
    return found;
  endfunction

  function automatic bit done(int port);
    return position[port] >= count[port];
  endfunction

  // OFFER
  // A beat on offer stays on offer until it is taken, unless the port is stopped.
  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      int next;
      next = position[p];
      if (valid[p] && ready[p]) begin
        next = position[p] + 1;
        taken[p] <= taken[p] + 1;
        last_taken_cycle <= cycle;
        if (first[p]) begin
          int s;
          s = stream_of(p, position[p]);
          if (s >= 0) begin
            first_taken_cycle[p][s] <= cycle;
          end
        end
      end
      position[p] <= next;
      if (valid[p] && !ready[p] && running[p] && next < stop_at[p]) begin
        valid[p] <= 1'b1;
      end else if (running[p] && next < count[p] && next < stop_at[p] && $urandom_range(99) >= gap_percent[p]) begin
        valid[p] <= 1'b1;
        first[p] <= beats[p][next][34];
        occasion[p] <= beats[p][next][33:32];
        data[p] <= beats[p][next][31:0];
      end else begin
        valid[p] <= 1'b0;
      end
    end
  end

endmodule
