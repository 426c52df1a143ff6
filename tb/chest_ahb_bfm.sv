`timescale 1ns/1ps

// AHB-Lite master: runs a list of transfers back to back and keeps each response
module chest_ahb_bfm (
  input  logic        hclk,
  input  logic        probe,
  input  longint      edges,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  input  logic        ahb_hreadyout,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hresp
);
  import chest_tb_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int SLOTS = 64;

  // Transfer list
  int count = 0;
  logic        list_sel [SLOTS];
  logic [1:0]  list_trans [SLOTS];
  logic        list_write [SLOTS];
  logic [11:0] list_addr [SLOTS];
  logic [2:0]  list_size [SLOTS];
  logic [31:0] list_wdata [SLOTS];

  // Responses
  logic        resp [SLOTS];
  logic [31:0] rdata [SLOTS];
  int          waits [SLOTS];
  longint      address_edge [SLOTS];
  real         end_time_ns [SLOTS];
  bit          error_first [SLOTS];

  int errors = 0;
  int transfers = 0;
  real now_ns;
  logic [31:0] random_state = 32'h3C6E_F372;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $display("BENCH FAIL at %0.3f ns: AHB %s", $realtime, text);
  endfunction

  function automatic logic [31:0] noise();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic void clear();
    count = 0;
  endfunction

  function automatic void add(input logic sel, input logic [1:0] trans, input logic write,
                              input logic [11:0] addr, input logic [2:0] size,
                              input logic [31:0] wdata);
    list_sel[count] = sel;
    list_trans[count] = trans;
    list_write[count] = write;
    list_addr[count] = addr;
    list_size[count] = size;
    list_wdata[count] = wdata;
    count++;
  endfunction

  function automatic void add_write(input logic [11:0] addr, input logic [31:0] wdata,
                                    input logic [2:0] size = 3'd2);
    add(1, NONSEQ, 1, addr, size, wdata);
  endfunction

  function automatic void add_read(input logic [11:0] addr, input logic [2:0] size = 3'd2);
    add(1, NONSEQ, 0, addr, size, 32'h0);
  endfunction

  function automatic void drive_address(input int index);
    if (index < count) begin
      ahb_hsel = list_sel[index];
      ahb_htrans = list_trans[index];
      ahb_hwrite = list_write[index];
      ahb_haddr = list_addr[index];
      ahb_hsize = list_size[index];
    end else begin
      ahb_hsel = 0;
      ahb_htrans = IDLE;
      ahb_hwrite = 0;
      ahb_haddr = 12'(noise());
      ahb_hsize = 3'd2;
    end
  endfunction

  // Run the list; the first address phase is sampled at edge start_edge or the
  // next one if that has passed. Returns just before the edge that ends the last
  // data phase.
  task automatic run(input longint start_edge = 0);
    int address;
    int data;
    int next_data;
    bit ready;
    bit response;
    logic [31:0] read_word;
    if (count == 0) return;
    @(negedge hclk);
    while (edges + 1 < start_edge) @(negedge hclk);
    for (int i = 0; i < count; i++) begin
      waits[i] = 0;
      error_first[i] = 0;
      resp[i] = 1'bx;
      rdata[i] = 'x;
    end
    address = 0;
    data = -1;
    drive_address(0);
    forever begin
      @(posedge probe);
      ready = ahb_hreadyout === 1'b1;
      response = ahb_hresp === 1'b1;
      read_word = ahb_hrdata;
      if (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1) fail("hreadyout unknown");
      if (data >= 0) begin
        if (!ready) begin
          waits[data]++;
          if (response) begin
            if (error_first[data]) fail($sformatf("ERROR first cycle repeated on 0x%03h", list_addr[data]));
            error_first[data] = 1;
          end else if (error_first[data]) begin
            fail($sformatf("ERROR response of 0x%03h changed to a wait state", list_addr[data]));
          end
        end else begin
          resp[data] = response;
          rdata[data] = read_word;
          // copy first: Verilator scales $realtime wrongly inside a cast
          now_ns = $realtime;
          end_time_ns[data] = now_ns + PROBE_LEAD_NS;
          if (response && !error_first[data]) fail($sformatf("one-cycle ERROR on 0x%03h", list_addr[data]));
          if (!response && error_first[data]) fail($sformatf("ERROR first cycle then OKAY on 0x%03h", list_addr[data]));
          transfers++;
          if (data == count - 1) break;
        end
      end
      next_data = data;
      if (ready) begin
        if (address < count) address_edge[address] = edges + 1;
        next_data = (address < count) ? address : -1;
        address++;
      end
      @(negedge hclk);
      if (ready) begin
        data = next_data;
        if (data >= 0 && list_write[data]) ahb_hwdata = list_wdata[data];
        else ahb_hwdata = noise();
        drive_address(address);
      end
    end
  endtask

  // Single transfers
  task automatic write(input logic [11:0] addr, input logic [31:0] wdata,
                       input logic [2:0] size = 3'd2);
    clear();
    add_write(addr, wdata, size);
    run();
    if (resp[0] !== 1'b0) fail($sformatf("write of 0x%03h answered ERROR", addr));
    if (waits[0] != 0) fail($sformatf("write of 0x%03h took %0d wait states", addr, waits[0]));
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] word,
                      input logic [2:0] size = 3'd2);
    clear();
    add_read(addr, size);
    run();
    if (resp[0] !== 1'b0) fail($sformatf("read of 0x%03h answered ERROR", addr));
    if (waits[0] != 0) fail($sformatf("read of 0x%03h took %0d wait states", addr, waits[0]));
    word = rdata[0];
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] want,
                            input string what = "");
    logic [31:0] word;
    read(addr, word);
    if (word !== want) fail($sformatf("read of 0x%03h %s: expected 0x%08h, got 0x%08h", addr, what, want, word));
  endtask

  initial begin
    ahb_hsel = 0;
    ahb_htrans = IDLE;
    ahb_hwrite = 0;
    ahb_haddr = '0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

endmodule
