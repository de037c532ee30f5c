module prach_reset_source (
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

  localparam int BINS = 839;
  localparam int MAX_OCCASIONS = 8;
  localparam int FILE_BEATS = (MAX_OCCASIONS + 1) * 4 * BINS;
  localparam int SLOTS = 1024;
  localparam logic [35:0] EMPTY = '1;

  // SPECTRA
  // Slot s of the stimulus carries the spectra of the case's processed occasion s mod occasions, numbered
  // s mod 4, so that the case's own numbering is kept.
  logic [35:0] file_beats [FILE_BEATS];
  logic [31:0] spectrum [4][MAX_OCCASIONS * 4][BINS];
  int occasions = 0;

  // BEAT ON OFFER, OR THE NEXT ONE
  int slot [4] = '{default: 0};
  int index [4] = '{default: 0};
  int length [4] = '{default: BINS};
  bit partial [4] = '{default: 0};           // an extra short stream ahead of stream index of slot
  int beat [4] = '{default: 0};

  // REQUESTS
  int short_length [4] = '{default: 0};      // an extra stream of this length goes ahead of the next stream
  int long_extra [4] = '{default: 0};        // the next stream carries this many beats too many
  bit running [4] = '{default: 0};

  // STAGGER
  // Every port stops in the last stream ahead of stagger_slot until all four stand there, and port p then
  // goes on stagger[p] cycles after they met. The stop is well before the stream end, since the port
  // pauses there and would hide a short stagger.
  localparam int STAGGER_BEAT = 400;
  int stagger_slot = -1;
  int stagger [4] = '{default: 0};
  longint stagger_met = -1;

  // RECORD
  longint start_cycle [4][SLOTS];            // transfer of bin 0 of stream 0 of a slot
  longint end_cycle [4][SLOTS];              // transfer of bin 838 of stream 3 of a slot
  longint error_cycle [4] = '{default: -1};  // transfer of the beat that shows a marker error
  longint last_taken_cycle = 0;
  int taken_slot [4] = '{default: -1};       // the last beat transferred
  int taken_index [4] = '{default: 0};
  int taken_beat [4] = '{default: 0};
  bit taken_partial [4] = '{default: 0};
  longint taken_cycle [4] = '{default: -1};
  longint taken_gap [4] = '{default: 0};     // cycles since the transfer before it

  initial begin
    valid = '0;
    first = '0;
    occasion = '0;
    data = '0;
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        start_cycle[p][s] = -1;
        end_cycle[p][s] = -1;
      end
    end
  end

  // LOADING
  // The file's leading occasion is the one that the alignment after reset drops; the rest are kept.
  function automatic int load(int port, string path);
    int descriptor;
    int count;
    int streams;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 0;
    end
    $fclose(descriptor);
    for (int i = 0; i < FILE_BEATS; i++) begin
      file_beats[i] = EMPTY;
    end
    $readmemh(path, file_beats);
    count = 0;
    while (count < FILE_BEATS && file_beats[count][35] == 1'b0) begin
      count++;
    end
    if (count % (4 * BINS) != 0 || count < 8 * BINS) begin
      return 0;
    end
    streams = count / BINS;
    for (int s = 0; s < streams; s++) begin
      for (int k = 0; k < BINS; k++) begin
        if (file_beats[s * BINS + k][34] != (k == 0)) begin
          return 0;
        end
      end
    end
    for (int s = 4; s < streams; s++) begin
      for (int k = 0; k < BINS; k++) begin
        spectrum[port][s - 4][k] = file_beats[s * BINS + k][31:0];
      end
    end
    return streams / 4 - 1;
  endfunction

  // NEXT BEAT
  function automatic void next_stream(int p);
    if (partial[p]) begin
      partial[p] = 0;
    end else begin
      if (index[p] == 3) begin
        slot[p]++;
        index[p] = 0;
      end else begin
        index[p]++;
      end
      if (short_length[p] > 0) begin
        partial[p] = 1;
        length[p] = short_length[p];
        short_length[p] = 0;
        return;
      end
    end
    length[p] = BINS + long_extra[p];
    long_extra[p] = 0;
  endfunction

  function automatic void advance(int p);
    beat[p]++;
    if (beat[p] >= length[p]) begin
      beat[p] = 0;
      next_stream(p);
    end
  endfunction

  function automatic logic [31:0] value_of(int p);
    if (beat[p] >= BINS) begin
      return 32'h0;
    end
    return spectrum[p][(slot[p] % occasions) * 4 + index[p]][beat[p]];
  endfunction

  function automatic bit at_stagger(int p);
    return !partial[p] && index[p] == 3 && beat[p] == STAGGER_BEAT && slot[p] == stagger_slot - 1;
  endfunction

  // TRANSFER AND OFFER
  always @(posedge clk) begin
    bit waiting;
    for (int p = 0; p < 4; p++) begin
      if (valid[p] && ready[p]) begin
        last_taken_cycle <= cycle;
        taken_slot[p] <= slot[p];
        taken_index[p] <= index[p];
        taken_beat[p] <= beat[p];
        taken_partial[p] <= partial[p];
        taken_cycle[p] <= cycle;
        taken_gap[p] <= cycle - taken_cycle[p];
        if (!partial[p] && index[p] == 0 && beat[p] == 0 && slot[p] < SLOTS) begin
          start_cycle[p][slot[p]] <= cycle;
        end
        if (!partial[p] && index[p] == 3 && beat[p] == BINS - 1 && slot[p] < SLOTS) begin
          end_cycle[p][slot[p]] <= cycle;
        end
        if ((beat[p] == 0 && taken_partial[p] && !partial[p]) || beat[p] == BINS) begin
          error_cycle[p] <= cycle;
        end
        advance(p);
      end
    end
    if (stagger_met < 0 && at_stagger(0) && at_stagger(1) && at_stagger(2) && at_stagger(3)) begin
      stagger_met = cycle;
    end
    for (int p = 0; p < 4; p++) begin
      waiting = at_stagger(p) && (stagger_met < 0 || cycle < stagger_met + longint'(stagger[p]));
      if (running[p] && !waiting) begin
        valid[p] <= 1'b1;
        first[p] <= beat[p] == 0;
        occasion[p] <= 2'(slot[p] % 4);
        data[p] <= value_of(p);
      end else begin
        valid[p] <= 1'b0;
      end
    end
  end

endmodule
