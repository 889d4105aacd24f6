# Tile scan chains

# Two chains on clk, with their ports on the south edge
set scan_chains {
    {in scan_in[0] out scan_out[0] clock clk}
    {in scan_in[1] out scan_out[1] clock clk}
}
