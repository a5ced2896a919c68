// ======================================================================
// frltx_tb_port_traffic.svh  Tunnel words of one port and their record
// ======================================================================

class frltx_tb_port_traffic;

  int          port = 0;

  // Words to send and how to offer them
  bit          enabled = 0;
  logic [63:0] queue [$];
  int          idle_percent = 0;
  bit          swap_when_blocked = 1;

  // Edge record, numbered like every other bench process
  int          edge_count = 0;
  longint      accepted = 0;
  int          last_accept_edge = -1;
  int          ready_low_edges = 0;

  // Throughput burst
  bit          measuring = 0;
  int          first_valid_edge = -1;
  int          measured_words = 0;

  int          sequence_number = 0;

  function new(int port);
    this.port = port;
  endfunction

  function logic [63:0] header(logic [3:0] kind, int length, logic [23:0] value);
    logic [27:0] spare = 28'(random_next());
    return {kind, spare[27:24], 8'(length), spare[23:0], value};
  endfunction

  function logic [63:0] payload(logic [3:0] kind);
    sequence_number++;
    return {4'h6, 1'(port), kind[2:0], 24'(sequence_number), random_next()};
  endfunction

  function void send_packet(logic [3:0] kind, int length, logic [23:0] value = '0);
    if (kind == HEADER_VIDEO || kind == HEADER_SECONDARY)
      value = 24'(random_next());
    queue.push_back(header(kind, length, value));
    for (int i = 0; i < length; i++)
      queue.push_back(payload(kind));
  endfunction

  // Mixed packets, mostly video, whose timestamps carry the given rate
  function void send_traffic(int words, logic [23:0] rate, int secondary_percent = 15,
                             int error_percent = 2);
    int target = queue.size() + words;
    int choice = 0;
    send_packet(HEADER_TIMESTAMP, 0, rate);
    while (queue.size() < target) begin
      choice = random_range(0, 99);
      if (choice < secondary_percent)
        send_packet(HEADER_SECONDARY, 4 * random_range(1, 4));
      else if (choice < secondary_percent + error_percent)
        send_packet(4'(random_range(4, 15)), random_range(0, 3));
      else if (choice < secondary_percent + error_percent + 3)
        send_packet(HEADER_TIMESTAMP, random_range(0, 1), rate);
      else
        send_packet(HEADER_VIDEO, random_range(1, 48));
    end
  endfunction

  function bit empty();
    return queue.size() == 0;
  endfunction

  function void flush();
    queue.delete();
  endfunction

endclass
