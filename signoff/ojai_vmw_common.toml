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

# Registers whose next state synthesis simplified with values that hold from
# reset on (constant bits, equal copies, counts bounded by their FIFO), so
# that a comparison from any matching state finds them different. eqcheck
# proves the final netlist equal to the RTL from reset (make eqcheck).
[[retimed]]
registers = ["u_axi.axi_araddr*", "u_axi.axi_arid*", "u_axi.axi_awaddr*", "u_axi.axi_awid*", "u_axi.axi_wdata*",
             "u_axi.u_arq.g_entry*.word_q*", "u_axi.u_awq.g_entry*.word_q*", "u_cache.par_bad_q*", "u_front.sq_status*",
             "u_rsp.cpl_data*", "u_rsp.g_entry*.stored*", "u_rsp.hit_data*", "u_rsp.out_data*", "u_walk.cpl_word*",
             "u_walk.u_alloc.aw_addr*", "u_walk.u_alloc.aw_entry*", "u_walk.u_alloc.aw_id*", "u_walk.u_alloc.fr_count*",
             "u_walk.u_alloc.fr_full*", "u_walk.u_alloc.head_valid*", "u_walk.u_match.al_lba_copy*", "u_walk.u_match.ar_addr*",
             "u_walk.u_match.ar_ctx*", "u_walk.u_match.cnt_alloc*", "u_walk.u_match.cnt_walk*", "u_walk.u_match.dirnode_q*",
             "u_walk.u_match.g_ctx*.entry_r*", "u_walk.u_match.g_ctx*.node_r*", "u_walk.u_match.gu_valid*", "u_walk.u_match.hold_q*",
             "u_walk.u_match.level_q*", "u_walk.u_match.own_q*", "u_walk.u_match.state_q*", "u_walk.u_match.status_q*",
             "u_walk.u_match.up_b_idx*", "u_walk.u_match.waitfor_q*", "u_walk.u_match.walk_pend*", "u_walk.u_match.wkind_q*"]
reason = "synthesis simplified these registers' inputs with invariants from reset; eqcheck proves the final netlist equal to the RTL"
