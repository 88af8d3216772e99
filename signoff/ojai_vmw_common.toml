# ============================================================================
# ojai_vmw_common.toml : sign-off entries shared by revisions A0 and B0
# ============================================================================

# Macros and their simulation models
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after placement"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_axi.core_ack", "u_axi.core_req", "u_axi.noc_ack", "u_axi.noc_req",
          "u_axi.u_arq.rgray", "u_axi.u_arq.wgray", "u_axi.u_awq.rgray", "u_axi.u_awq.wgray",
          "u_axi.u_bq.rgray", "u_axi.u_bq.wgray", "u_axi.u_rq.rgray", "u_axi.u_rq.wgray"]
reason = "reset handshake levels and Gray-coded FIFO pointers, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_axi.u_arq.g_entry[*].word_q", "u_axi.u_awq.g_entry[*].word_q",
          "u_axi.u_rq.g_entry[*].word_q", "u_axi.u_bq.g_entry[*].word_q"]
reason = "FIFO words, read only while the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_noc_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each synchronized in its own domain"

# Unread and constant ports
[[allow]]
what   = "unread_input"
names  = ["req_data[4]", "req_data[5]", "req_data[6]", "req_data[7]", "req_data[85]", "req_data[86]", "req_data[87]", "req_data[88]",
          "req_data[89]", "req_data[90]", "req_data[91]", "req_data[92]", "req_data[93]", "req_data[94]", "req_data[95]", "req_data[96]",
          "req_data[97]", "req_data[98]", "req_data[99]", "req_data[100]", "req_data[101]", "req_data[102]", "req_data[103]", "req_data[104]",
          "req_data[105]", "req_data[106]", "req_data[107]", "req_data[108]", "req_data[109]", "req_data[110]", "req_data[111]", "req_data[112]",
          "req_data[113]", "req_data[114]", "req_data[115]", "req_data[116]", "req_data[117]", "req_data[118]", "req_data[119]", "req_data[120]",
          "req_data[121]", "req_data[122]", "req_data[123]", "req_data[124]", "req_data[125]", "req_data[126]", "req_data[127]",
          "axi_rresp[0]", "axi_bresp[0]"]
reason = "reserved descriptor bits; the low AXI response bit only separates OKAY from EXOKAY"
