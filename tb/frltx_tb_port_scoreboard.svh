// ======================================================================
// frltx_tb_port_scoreboard.svh  Expected lane contents of one port
// ======================================================================

class frltx_tb_port_scoreboard;

  int          port = 0;

  // Decapsulator
  int          remaining = 0;
  logic [3:0]  payload_kind = 0;
  longint      words = 0;
  int          header_errors = 0;
  logic [23:0] rate = 0;
  bit          timestamp_seen = 0;
  bit          header_error_event = 0;

  // Packer order, index 0 video and 1 secondary
  logic [63:0] staged [2][$];
  logic [63:0] expected [2][4][$];
  logic [63:0] formed [2][4][$];
  int          stripes [2];
  int          consumed [2][4];

  // Losses after a lane reset
  bit          loss_allowed [2][4];
  int          loss_start [2][4];
  int          loss_count [2][4];

  function new(int port);
    this.port = port;
    for (int k = 0; k < 2; k++) begin
      stripes[k] = 0;
      for (int lane = 0; lane < 4; lane++) begin
        consumed[k][lane]     = 0;
        loss_allowed[k][lane] = 0;
        loss_start[k][lane]   = -1;
        loss_count[k][lane]   = 0;
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // Decapsulator
  // ----------------------------------------------------------------------

  function void stage(int index, logic [63:0] word);
    staged[index].push_back(word);
    if (staged[index].size() == 4) begin
      for (int lane = 0; lane < 4; lane++) begin
        formed[index][lane].push_back(staged[index][0]);
        expected[index][lane].push_back(staged[index].pop_front());
      end
      stripes[index]++;
    end
  endfunction

  function void accept(logic [63:0] word);
    logic [3:0] kind = 0;
    logic [7:0] length;

    words++;
    if (remaining > 0) begin
      remaining--;
      if (payload_kind == HEADER_VIDEO)
        stage(0, word);
      else if (payload_kind == HEADER_SECONDARY)
        stage(1, word);
      return;
    end

    kind         = word[63:60];
    length       = word[55:48];
    remaining    = int'(length);
    payload_kind = '0;
    if (kind == HEADER_VIDEO || (kind == HEADER_SECONDARY && length[1:0] == 2'b00))
      payload_kind = kind;
    else if (kind == HEADER_TIMESTAMP) begin
      rate           = word[23:0];
      timestamp_seen = 1;
    end else begin
      header_error_event = 1;
      if (header_errors < 16'hFFFF)
        header_errors++;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Lane words
  // ----------------------------------------------------------------------

  function void check(int lane, logic [1:0] kind, logic [63:0] data);
    int    index = (kind == KIND_VIDEO) ? 0 : 1;
    string label = (kind == KIND_VIDEO) ? "video" : "secondary";
    int    found = -1;

    if (expected[index][lane].size() == 0) begin
      fail($sformatf("port %0d lane %0d: unexpected %s word %016h after %0d words",
                     port, lane, label, data, consumed[index][lane]));
      return;
    end
    if (expected[index][lane][0] == data) begin
      void'(expected[index][lane].pop_front());
      consumed[index][lane]++;
      return;
    end
    if (loss_allowed[index][lane]) begin
      for (int i = 0; i < expected[index][lane].size() && found < 0; i++)
        if (expected[index][lane][i] == data)
          found = i;
    end
    if (found < 0) begin
      fail($sformatf("port %0d lane %0d: %s word %0d is %016h, expected %016h",
                     port, lane, label, consumed[index][lane], data, expected[index][lane][0]));
      void'(expected[index][lane].pop_front());
      consumed[index][lane]++;
      return;
    end
    loss_allowed[index][lane] = 0;
    loss_start[index][lane]   = consumed[index][lane];
    loss_count[index][lane]   = found;
    for (int i = 0; i <= found; i++)
      void'(expected[index][lane].pop_front());
    consumed[index][lane] += found + 1;
  endfunction

  function void allow_loss();
    for (int k = 0; k < 2; k++)
      for (int lane = 0; lane < 4; lane++) begin
        loss_allowed[k][lane] = 1;
        loss_start[k][lane]   = -1;
        loss_count[k][lane]   = 0;
      end
  endfunction

  // The four lanes of a port lose the same stripes, at most a FIFO of them.
  function void end_loss(int most_stripes);
    for (int k = 0; k < 2; k++) begin
      for (int lane = 0; lane < 4; lane++) begin
        loss_allowed[k][lane] = 0;
        if (loss_start[k][lane] != loss_start[k][0] || loss_count[k][lane] != loss_count[k][0])
          fail($sformatf("port %0d lane %0d lost %0d %s stripes from %0d, lane 0 lost %0d from %0d",
                         port, lane, loss_count[k][lane], k ? "secondary" : "video",
                         loss_start[k][lane], loss_count[k][0], loss_start[k][0]));
      end
      if (loss_count[k][0] > most_stripes)
        fail($sformatf("port %0d lost %0d %s stripes, at most %0d were in the lane FIFOs",
                       port, loss_count[k][0], k ? "secondary" : "video", most_stripes));
    end
  endfunction

  function int lost_stripes(int index);
    return loss_count[index][0];
  endfunction

  // A disabled port drops what the packer has not written
  function void disable_port();
    check_consumed_equal();
    for (int k = 0; k < 2; k++) begin
      staged[k].delete();
      for (int lane = 0; lane < 4; lane++)
        expected[k][lane].delete();
      stripes[k] = consumed[k][0];
    end
    remaining = 0;
  endfunction

  function int words_of(int index);
    return 4 * stripes[index] + staged[index].size();
  endfunction

  // ----------------------------------------------------------------------
  // State for the tests
  // ----------------------------------------------------------------------

  function int pending(int index);
    int most = 0;
    for (int lane = 0; lane < 4; lane++)
      if (expected[index][lane].size() > most)
        most = expected[index][lane].size();
    return most;
  endfunction

  function bit drained();
    return pending(0) == 0 && pending(1) == 0;
  endfunction

  function int video_fill();
    return staged[0].size() + 4 * pending(0);
  endfunction

  function void check_consumed_equal();
    for (int k = 0; k < 2; k++)
      for (int lane = 1; lane < 4; lane++)
        if (consumed[k][lane] != consumed[k][0])
          fail($sformatf("port %0d lane %0d carried %0d %s words, lane 0 carried %0d",
                         port, lane, consumed[k][lane], k ? "secondary" : "video", consumed[k][0]));
  endfunction

endclass
