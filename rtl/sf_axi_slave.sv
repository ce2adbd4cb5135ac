// AXI4-Lite slave on clk_axi, one write and one read at a time.
// Accepted addresses and data are held until their response has been taken, which keeps one write
// and one read open at most. A complete write or read is passed to the main domain as an access
// with stable fields and a toggle, and the reply comes back the same way. While the main domain
// is in reset nothing is accepted, an open transfer is answered here with SLVERR, and the toggle
// is cleared along with the reply toggle so that no stale access is seen afterwards.
module sf_axi_slave (
  input  logic        clk_axi,
  input  logic        rst_n,
  input  logic        main_rst_n,
  input  logic        main_open,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Access to the main domain
  output logic        access_toggle,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_wstrb,
  input  logic        reply_toggle,
  input  logic        reply_error,
  input  logic [31:0] reply_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        accepting;
  logic        aw_full;
  logic [11:0] aw_addr;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_full;
  logic [11:0] ar_addr;

  logic        busy;
  logic        write_waiting;
  logic        read_waiting;
  logic        issue_write;
  logic        issue_read;
  logic        replied;
  logic        finish_write;
  logic        finish_read;
  logic        finish_error;

  // Ready while both domains are out of reset
  assign accepting = rst_n && main_open;
  assign axi_awready = accepting && !aw_full;
  assign axi_wready = accepting && !w_full;
  assign axi_arready = accepting && !ar_full;

  // Address and data holding
  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        aw_full <= 1'b1;
      end else if (axi_bvalid && axi_bready) begin
        aw_full <= 1'b0;
      end
      if (axi_wvalid && axi_wready) begin
        w_full <= 1'b1;
      end else if (axi_bvalid && axi_bready) begin
        w_full <= 1'b0;
      end
      if (axi_arvalid && axi_arready) begin
        ar_full <= 1'b1;
      end else if (axi_rvalid && axi_rready) begin
        ar_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (axi_awvalid && axi_awready) begin
      aw_addr <= axi_awaddr;
    end
    if (axi_wvalid && axi_wready) begin
      w_data <= axi_wdata;
      w_strb <= axi_wstrb;
    end
    if (axi_arvalid && axi_arready) begin
      ar_addr <= axi_araddr;
    end
  end

  // Issue, writes first
  assign write_waiting = aw_full && w_full && !axi_bvalid && !(busy && access_write);
  assign read_waiting = ar_full && !axi_rvalid && !(busy && !access_write);
  assign issue_write = !busy && write_waiting;
  assign issue_read = !busy && !write_waiting && read_waiting;
  assign replied = busy && (reply_toggle == access_toggle);

  always_ff @(posedge clk_axi) begin
    if (!main_rst_n) begin
      access_toggle <= 1'b0;
      busy <= 1'b0;
    end else if (!rst_n) begin
      busy <= 1'b0;
    end else if (issue_write || issue_read) begin
      access_toggle <= !access_toggle;
      busy <= 1'b1;
    end else if (replied) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (issue_write) begin
      access_write <= 1'b1;
      access_addr <= aw_addr;
      access_wdata <= w_data;
      access_wstrb <= w_strb;
    end else if (issue_read) begin
      access_write <= 1'b0;
      access_addr <= ar_addr;
    end
  end

  // Responses, from the main domain or from here while it is in reset
  assign finish_write = main_rst_n ? (replied && access_write) : (write_waiting || (busy && access_write));
  assign finish_read = main_rst_n ? (replied && !access_write) : (read_waiting || (busy && !access_write));
  assign finish_error = !main_rst_n || reply_error;

  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      if (finish_write) begin
        axi_bvalid <= 1'b1;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
      if (finish_read) begin
        axi_rvalid <= 1'b1;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (finish_write) begin
      axi_bresp <= finish_error ? RESP_SLVERR : RESP_OKAY;
    end
    if (finish_read) begin
      axi_rresp <= finish_error ? RESP_SLVERR : RESP_OKAY;
      axi_rdata <= main_rst_n ? reply_rdata : '0;
    end
  end

`ifndef SYNTHESIS
  // Assertions hold once the reset has been low for four edges in a row, since a random or
  // all-ones start state looks out of reset until the synchronized reset arrives.
  logic [2:0] reset_edges = '0;
  logic       reset_seen = 1'b0;

  always @(posedge clk_axi) begin
    if (rst_n !== 1'b0) begin
      reset_edges <= '0;
    end else if (reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
    if (reset_edges == 3'd4) begin
      reset_seen <= 1'b1;
    end
  end

  // Held responses
  assert property (@(posedge clk_axi) disable iff (rst_n !== 1'b1 || !reset_seen) axi_bvalid && !axi_bready |=> axi_bvalid && $stable(axi_bresp))
    else $error("write response dropped before it was taken");
  assert property (@(posedge clk_axi) disable iff (rst_n !== 1'b1 || !reset_seen) axi_rvalid && !axi_rready |=> axi_rvalid && $stable(axi_rdata))
    else $error("read response dropped before it was taken");
`endif

endmodule
