// Unwrap memory control for U and qs. The read address follows the beat from
// stage 6 to stage 14, the macro samples it at edge 15 and the data is captured
// at edge 16, in line with the CORDIC outputs. The unwrapper result is written
// at edge 20. A write that meets a read on its bank waits one cycle in the
// bank's hold register.
module unwrap_memory
  import shimoni_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  beat_tag_t   in_tag,

  input  logic        write_valid,
  input  beat_tag_t   write_tag,
  input  logic [23:0] write_unwrapped,
  input  logic [7:0]  write_quality,

  output logic        even_select,
  output logic        even_write,
  output logic [8:0]  even_address,
  output logic [31:0] even_write_data,
  input  logic [31:0] even_read_data,
  output logic        odd_select,
  output logic        odd_write,
  output logic [8:0]  odd_address,
  output logic [31:0] odd_write_data,
  input  logic [31:0] odd_read_data,

  output logic [23:0] stored_phase,
  output logic [7:0]  stored_quality
);

  localparam int InStage = 6;
  localparam int AddressStage = 14;
  localparam int Depth = AddressStage - InStage;
  localparam logic [31:0] CaptureWord = {8'd255, 24'd0};

  logic [Depth-1:0]              request;
  logic [Depth-1:0][BinBits-1:0] bin;
  logic                          request_sample;
  logic                          odd_sample;
  logic                          odd_capture;

  logic [31:0] even_data;
  logic [31:0] odd_data;
  logic [31:0] captured;

  logic [1:0]       read_bank;
  logic [1:0]       write_bank;
  logic [1:0]       hold_full;
  logic [1:0][8:0]  hold_address;
  logic [1:0][31:0] hold_data;
  logic [1:0]       select;
  logic [1:0]       write;
  logic [1:0][8:0]  address;
  logic [1:0][31:0] write_data;

  logic        write_request;
  logic [8:0]  read_address;
  logic [8:0]  write_address;
  logic [31:0] write_word;

  // Address delay line, stages 7 to 14
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= '0;
      request_sample <= 1'b0;
    end else begin
      request <= {request[Depth-2:0], in_valid && in_tag.good};
      request_sample <= request[Depth-1];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      bin[0] <= in_tag.bin;
    end
    for (int i = 1; i < Depth; i++) begin
      if (request[i-1]) begin
        bin[i] <= bin[i-1];
      end
    end
  end

  // Bank of the read at stages 15 and 16
  always_ff @(posedge clk) begin
    if (request[Depth-1]) begin
      odd_sample <= bin[Depth-1][0];
    end
    if (request_sample) begin
      odd_capture <= odd_sample;
    end
  end

  // The macro read data holds only until 1 ns after the edge and arrives late in
  // the cycle, so the capture registers load on every edge with no enable mux.
  always_ff @(posedge clk) begin
    even_data <= even_read_data;
    odd_data <= odd_read_data;
  end

  assign captured = odd_capture ? odd_data : even_data;
  assign stored_phase = captured[23:0];
  assign stored_quality = captured[31:24];

  // Read and write requests
  assign read_address = bin[Depth-1][BinBits-1:1];
  assign write_request = write_valid && write_tag.good;
  assign write_address = write_tag.bin[BinBits-1:1];
  assign write_word = write_tag.capture ? CaptureWord : {write_quality, write_unwrapped};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign read_bank[bank] = request[Depth-1] && bin[Depth-1][0] == 1'(bank);
    assign write_bank[bank] = write_request && write_tag.bin[0] == 1'(bank);

    // The read wins, the held write goes on the next cycle
    assign select[bank] = read_bank[bank] || write_bank[bank] || hold_full[bank];
    assign write[bank] = !read_bank[bank] && (write_bank[bank] || hold_full[bank]);
    assign write_data[bank] = hold_full[bank] ? hold_data[bank] : write_word;

    always_comb begin
      if (read_bank[bank]) begin
        address[bank] = read_address;
      end else if (hold_full[bank]) begin
        address[bank] = hold_address[bank];
      end else begin
        address[bank] = write_address;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_full[bank] <= 1'b0;
      end else if (write_bank[bank]) begin
        hold_full[bank] <= read_bank[bank] || hold_full[bank];
      end else begin
        hold_full[bank] <= hold_full[bank] && read_bank[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (write_bank[bank] && (read_bank[bank] || hold_full[bank])) begin
        hold_address[bank] <= write_address;
        hold_data[bank] <= write_word;
      end
    end

    // A second write or a read on a full hold register would lose a write
    always_ff @(posedge clk) begin
      if (rst_n && hold_full[bank]) begin
        assert (!write_bank[bank])
          else $error("unwrap memory write arrives while bank %0d holds a write", bank);
        assert (!read_bank[bank])
          else $error("unwrap memory held write on bank %0d does not drain", bank);
      end
    end
  end

  // Macro pins
  assign even_select = select[0];
  assign even_write = write[0];
  assign even_address = address[0];
  assign even_write_data = write_data[0];
  assign odd_select = select[1];
  assign odd_write = write[1];
  assign odd_address = address[1];
  assign odd_write_data = write_data[1];

endmodule
