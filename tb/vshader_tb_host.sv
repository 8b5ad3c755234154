// Register port host
`timescale 1ns / 1ps

package vshader_tb_host_pkg;
  import vshader_tb_pkg::*;

  class register_host;
    localparam int ACK_TIMEOUT = 400;
    localparam real DRIVE_DELAY = 1.0;

    virtual vshader_tb_if vif;
    int accesses = 0;

    function new(virtual vshader_tb_if bus);
      vif = bus;
      vif.reg_req = 1'b0;
      vif.reg_we = 1'b0;
      vif.reg_addr = 12'h0;
      vif.reg_wdata = 32'h0;
    endfunction

    // Scramble the bus while idle
    // The block must take the address and data only with a request, so they change in every idle cycle.
    task automatic scramble();
      forever begin
        @(posedge vif.reg_clk);
        #(DRIVE_DELAY);
        if (!vif.host_busy) begin
          vif.reg_we = 1'($urandom);
          vif.reg_addr = 12'($urandom);
          vif.reg_wdata = $urandom;
        end
      end
    endtask

    // Run one four-phase access
    // Returns 0 in completed when a register reset cut the access short. The request is then withdrawn as
    // the host's own reset would do.
    task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit completed);
      int waited;

      read_data = 32'h0;
      completed = 1'b0;
      if (vif.host_busy) error("two processes use the register host at once");
      wait (vif.reg_rst_n === 1'b1);

      // Raise the request
      @(posedge vif.reg_clk);
      vif.host_busy = 1'b1;
      #(DRIVE_DELAY);
      vif.reg_req = 1'b1;
      vif.reg_we = write;
      vif.reg_addr = address;
      vif.reg_wdata = write ? data : $urandom;
      accesses++;

      // Wait for the acknowledge
      waited = 0;
      do begin
        @(posedge vif.reg_clk);
        waited++;
        if (!vif.reg_rst_n || waited > ACK_TIMEOUT) break;
      end while (!vif.reg_ack);

      if (!vif.reg_rst_n || !vif.reg_ack) begin
        if (vif.reg_rst_n) begin
          error($sformatf("register %s of 0x%03h: no reg_ack after %0d reg_clk cycles", write ? "write" : "read",
                          address, ACK_TIMEOUT));
        end
        #(DRIVE_DELAY);
        vif.reg_req = 1'b0;
        vif.host_busy = 1'b0;
        return;
      end
      read_data = vif.reg_rdata;
      if (write && vif.reg_rdata != 32'h0) begin
        error($sformatf("register write of 0x%03h: reg_rdata 0x%08h with reg_ack, expected 0", address,
                        vif.reg_rdata));
      end

      // Lower the request and wait for the acknowledge to fall
      #(DRIVE_DELAY);
      vif.reg_req = 1'b0;
      waited = 0;
      do begin
        @(posedge vif.reg_clk);
        waited++;
        if (!vif.reg_rst_n) break;
        if (waited > ACK_TIMEOUT) begin
          error($sformatf("register access of 0x%03h: reg_ack still high %0d cycles after reg_req fell", address,
                          ACK_TIMEOUT));
          break;
        end
      end while (vif.reg_ack);
      vif.host_busy = 1'b0;
      completed = 1'b1;
    endtask

    task automatic write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] ignored;
      bit completed;

      access(1'b1, address, data, ignored, completed);
    endtask

    task automatic read(input logic [11:0] address, output logic [31:0] data);
      bit completed;

      access(1'b0, address, 32'h0, data, completed);
    endtask

    // Read a register and compare it under a mask
    task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                               input string what);
      logic [31:0] data;

      read(address, data);
      if ((data & mask) != (expected & mask)) begin
        error($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data,
                        expected, mask));
      end
    endtask

  endclass

endpackage
