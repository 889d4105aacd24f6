# Top scan chains

# Chains 0 to 31 pass through the tiles and are wired in the RTL. The top's
# own flops form three chains on clk and one on axi_clk.
set scan_chains {
    {in scan_in[32] out scan_out[32] clock clk}
    {in scan_in[33] out scan_out[33] clock clk}
    {in scan_in[34] out scan_out[34] clock clk}
    {in scan_in[35] out scan_out[35] clock axi_clk}
}
