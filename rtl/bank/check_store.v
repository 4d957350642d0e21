// Check-message store on eight 256x64 macros, two for each cluster's sixteen lanes.
module check_store (
    input  wire          clk,

    input  wire [3:0]    enable,           // one bit per cluster
    input  wire [3:0]    write,
    input  wire [31:0]   address,          // cluster c in bits [8c + 7:8c]
    input  wire [511:0]  write_data,       // cluster c in bits [128c + 127:128c], lane i of it in [8i + 7:8i]
    output wire [511:0]  read_data
);

    // MACROS
    // Macro m serves lanes 8m to 8m + 7, so cluster c owns macros 2c and 2c + 1.
    genvar m;
    generate
        for (m = 0; m < 8; m = m + 1) begin : g_macro
            sram_256x64 u_sram (
                .clk        (clk),
                .enable     (enable[m/2]),
                .write      (write[m/2]),
                .address    (address[8*(m/2) +: 8]),
                .write_data (write_data[64*m +: 64]),
                .read_data  (read_data[64*m +: 64])
            );
        end
    endgenerate

endmodule
