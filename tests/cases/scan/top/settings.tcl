set scan_chains {
    {scan_in[0] scan_out[0] wired {u_west u_east} {scan_in[0] scan_out[0]}}
    {scan_in[1] scan_out[1] wired {u_west u_east} {scan_in[1] scan_out[1]}}
    {scan_in[2] scan_out[2] clk}
}
set scan_exclude {}
