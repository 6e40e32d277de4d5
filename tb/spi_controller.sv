`timescale 1ns/1ps

module spi_controller (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);
  import comber_afc_tb_pkg::*;

  longint half_ps = 25000;
  longint gap_ps = 125000;          // spi_cs_n high between transfers
  longint guard_ps = 0;             // edge 16 of a read brought forward by this much
  int     guarded_reads = 0;
  longint least_guard_ps = 64'h3FFF_FFFF_FFFF_FFFF;
  longint released_ps = 0;          // last rise of spi_cs_n
  int     edge_count = 0;           // rising edges of the running transfer
  int     transfers = 0;

  initial begin
    sck = 0;
    cs_n = 1;
    mosi = 0;
  end

  function automatic longint period_ps();
    return 2 * half_ps;
  endfunction

  // Edge k of a transfer that starts (spi_cs_n falls) at time 0.
  function automatic longint edge_offset_ps(int k);
    return half_ps + (k - 1) * period_ps();
  endfunction

  function automatic longint length_ps(int clocks);
    return clocks * period_ps() + half_ps + gap_ps;
  endfunction

  function automatic longint ready_ps();
    return released_ps + gap_ps;
  endfunction

  // READ DATA GUARD
  // Read data crosses from clk into spi_sck without a synchronizer. The registers load it after
  // the request of edge 8, and the target takes it at edge 16. Every read runs edges 9 to 16
  // faster, so that edge 16 comes guard_ps early and edge 17 on time. A read whose data is
  // loaded later than that returns the data of the read before it.
  function automatic longint squeeze_ps(int k, bit guarded);
    if (!guarded || k <= 8)
      return 0;
    if (k >= 16)
      return (k == 16) ? guard_ps : 0;
    return (guard_ps * (k - 8)) / 8;
  endfunction

  // One transfer of the given number of clocks. Bits 23:16 of outgoing are the command and
  // 15:0 the write data. With reading set, bits 15:0 come back from edges 17 to 32, and
  // spi_miso must be low everywhere else. The transfer runs in its own process, so that the
  // simulator keeps one copy of it however often it is called.
  int          request_clocks;
  logic [23:0] request_bits;
  bit          request_reading;
  logic [15:0] request_data;
  int          requested = 0;
  int          served = 0;

  task automatic transfer(input int clocks, input logic [23:0] outgoing, input bit reading,
                          output logic [15:0] incoming);
    request_clocks = clocks;
    request_bits = outgoing;
    request_reading = reading;
    requested++;
    wait (served == requested);
    incoming = request_data;
  endtask

  initial begin : server
    logic [39:0] bits;
    logic [15:0] incoming;
    logic sampled;
    longint start;
    longint rise;
    longint fall;
    bit guarded;
    forever begin
      wait (served != requested);
      start = now_ps();
      if (start < ready_ps()) begin
        #((ready_ps() - start) / 1000.0);
        start = now_ps();
      end
      bits = request_reading ? {request_bits[23:16], 32'h0} : {request_bits, 16'h0};
      guarded = request_reading && request_clocks >= 16 && guard_ps > 0;
      if (guarded && guard_ps > 8 * period_ps() - 2000) begin
        fail($sformatf("bench: edge 16 cannot come %0d ps early", guard_ps));
        guarded = 0;
      end
      if (guarded) begin
        guarded_reads++;
        if (guard_ps < least_guard_ps)
          least_guard_ps = guard_ps;
      end
      incoming = 'x;
      edge_count = 0;
      transfers++;
      cs_n = 0;
      mosi = bits[39];
      for (int k = 1; k <= request_clocks; k++) begin
        rise = start + edge_offset_ps(k) - squeeze_ps(k, guarded);
        fall = rise + half_ps - (squeeze_ps(k + 1, guarded) - squeeze_ps(k, guarded)) / 2;
        #((rise - now_ps()) / 1000.0);
        sampled = miso;
        if (request_reading && k >= 17 && k <= 32)
          incoming[32 - k] = sampled;
        else if (sampled !== 1'b0)
          fail($sformatf("spi_miso is %b before rising edge %0d of a %s, expected 0",
                         sampled, k, request_reading ? "read" : "write"));
        sck = 1;
        edge_count = k;
        #((fall - now_ps()) / 1000.0);
        sck = 0;
        mosi = (k < 40) ? bits[39 - k] : 1'b0;
      end
      #((start + edge_offset_ps(request_clocks) + period_ps() - now_ps()) / 1000.0);
      cs_n = 1;
      mosi = 0;
      released_ps = now_ps();
      #(half_ps / 1000.0);
      if (miso !== 1'b0)
        fail($sformatf("spi_miso is %b after the end of a transfer, expected 0", miso));
      request_data = incoming;
      served = requested;
    end
  end

  task automatic write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    transfer(24, {1'b1, address, data}, 0, unused);
  endtask

  task automatic read(input logic [6:0] address, output logic [15:0] data);
    transfer(32, {1'b0, address, 16'h0}, 1, data);
  endtask

  // Transfers placed so that a given rising edge falls at a given time.
  task automatic wait_start(longint edge_time, int edge_index);
    longint start;
    start = edge_time - edge_offset_ps(edge_index);
    if (start < ready_ps() || start < now_ps())
      fail($sformatf("bench: SPI transfer for edge %0d at %0.3f us cannot start in time",
                     edge_index, edge_time / 1.0e6));
    else
      #((start - now_ps()) / 1000.0);
  endtask

  task automatic write_at(input longint edge24_ps, input logic [6:0] address,
                          input logic [15:0] data);
    wait_start(edge24_ps, 24);
    write(address, data);
  endtask

  task automatic read_at(input longint edge8_ps, input logic [6:0] address,
                         output logic [15:0] data);
    wait_start(edge8_ps, 8);
    read(address, data);
  endtask

endmodule
