# ------------------------------------------------------------------------------
# casement_sre.toml : sign-off configuration of the engine
# ------------------------------------------------------------------------------

include = "signoff/casement_sre.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/casement_sre/synth/casement_sre.v"
def   = "build/flow/casement_sre/final/casement_sre.def"
gds   = "build/flow/casement_sre/final/casement_sre.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Bench runs beyond the bench list
# ------------------------------------------------------------------------------
# The bench list holds twelve runs, and the suppression run took the place
# of the fourth random run, which still counts for coverage and mutants
# here.

[[extra_bench]]
top      = "casement_sre_tb"
files    = ["tb/sre_tb_pkg.sv", "tb/casement_sre_tb.sv"]
plusargs = ["+test=random +seed=4"]

# ------------------------------------------------------------------------------
# Inserted after synthesis
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are swapped and stitched by the layout flow after placement"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/casement_sre.lef"
built     = "build/flow/casement_sre/views/casement_sre.lef"

[[rebuilt]]
committed = "views/casement_sre_*.lib"
built     = "build/flow/casement_sre/views/casement_sre_*.lib"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["arr_data[38]", "arr_data[39]", "arr_data[40]", "arr_data[41]",
           "arr_data[42]", "arr_data[43]", "arr_data[44]", "arr_data[45]",
           "arr_data[46]", "arr_data[47]", "arr_data[48]", "arr_data[49]",
           "arr_data[50]", "arr_data[51]", "arr_data[52]", "arr_data[53]",
           "arr_data[54]", "arr_data[55]", "arr_data[56]", "arr_data[57]",
           "arr_data[58]", "arr_data[59]", "arr_data[60]", "arr_data[61]",
           "arr_data[62]", "arr_data[63]", "arr_data[64]", "arr_data[65]",
           "arr_data[66]", "arr_data[67]", "arr_data[68]", "arr_data[69]",
           "arr_data[70]", "arr_data[71]", "arr_data[72]", "arr_data[73]",
           "arr_data[74]", "arr_data[75]", "arr_data[76]", "arr_data[77]",
           "arr_data[78]", "arr_data[79]", "arr_data[80]", "arr_data[81]",
           "arr_data[82]", "arr_data[83]", "arr_data[84]", "arr_data[85]",
           "arr_data[86]", "arr_data[87]", "arr_data[88]", "arr_data[89]",
           "arr_data[90]", "arr_data[91]", "arr_data[92]", "arr_data[93]",
           "arr_data[94]", "arr_data[95]", "arr_data[96]", "arr_data[97]",
           "arr_data[98]", "arr_data[99]", "arr_data[100]", "arr_data[101]",
           "arr_data[102]", "arr_data[103]", "arr_data[104]", "arr_data[105]",
           "arr_data[106]", "arr_data[107]", "arr_data[108]", "arr_data[109]",
           "arr_data[110]", "arr_data[111]", "arr_data[112]", "arr_data[113]",
           "arr_data[114]", "arr_data[115]", "arr_data[116]", "arr_data[117]",
           "arr_data[118]", "arr_data[119]", "arr_data[120]", "arr_data[121]",
           "arr_data[122]", "arr_data[123]", "arr_data[124]", "arr_data[125]",
           "arr_data[126]", "arr_data[127]"]
reason = "header fields and the request tag of an arrival, which the engine does not use; responses are identified by PSN"

[[allow]]
what   = "unread_input"
names  = ["plc_data[34]", "plc_data[35]", "plc_data[36]", "plc_data[37]",
           "plc_data[38]", "plc_data[39]", "plc_data[40]", "plc_data[41]",
           "plc_data[42]", "plc_data[43]", "plc_data[44]", "plc_data[45]",
           "plc_data[46]", "plc_data[47]", "plc_data[48]", "plc_data[49]",
           "plc_data[50]", "plc_data[51]", "plc_data[52]", "plc_data[53]",
           "plc_data[54]", "plc_data[55]", "plc_data[56]", "plc_data[57]",
           "plc_data[58]", "plc_data[59]", "plc_data[60]", "plc_data[61]",
           "plc_data[62]", "plc_data[63]",
          "fls_data[34]", "fls_data[35]", "fls_data[36]", "fls_data[37]",
           "fls_data[38]", "fls_data[39]", "fls_data[40]", "fls_data[41]",
           "fls_data[42]", "fls_data[43]", "fls_data[44]", "fls_data[45]",
           "fls_data[46]", "fls_data[47]", "fls_data[48]", "fls_data[49]",
           "fls_data[50]", "fls_data[51]", "fls_data[52]", "fls_data[53]",
           "fls_data[54]", "fls_data[55]", "fls_data[56]", "fls_data[57]",
           "fls_data[58]", "fls_data[59]", "fls_data[60]", "fls_data[61]",
           "fls_data[62]", "fls_data[63]"]
reason = "bits above the message and PSN fields of placements and flush completions, reserved for the neighbours"

[[allow]]
what   = "unread_input"
names  = ["cfg_addr[0]", "cfg_addr[1]",
          "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
           "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "registers are word aligned, and no register holds write data above bit 23"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.u_sync.stage"]
modes  = ["func"]
reason = "core reset port, asynchronous, into its three-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_cfg_n"]
to     = ["u_cfg_reset.u_sync.stage"]
modes  = ["func"]
reason = "register port reset, asynchronous, into its three-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.request", "u_cfg_cdc.core_ack"]
reason = "four-phase request and acknowledge levels of the register crossing"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.hold_we", "u_cfg_cdc.hold_addr", "u_cfg_cdc.hold_wdata"]
to     = ["u_cfg_cdc.access_write", "u_cfg_cdc.access_addr", "u_cfg_cdc.access_wdata"]
reason = "access fields held by the register side while its request is up, taken once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.core_rdata"]
to     = ["u_cfg_cdc.cfg_rdata"]
reason = "read data held by the core side while its acknowledge is up, taken when the synchronized acknowledge rises"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# Each patch brings back one high-severity finding of the design review that
# lies in the RTL, and the bench must fail on it.

[[fault]]
patch = "tests/faults/r1_no_pending_forward.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r2_arrival_order.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r3_open_no_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r4_no_flush_mark.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r5_sack_per_mark.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/s1_late_placement_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/s2_single_pending.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/s3_async_reset_assert.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/s4_ack_after_request_fall.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/c1_stale_commit_copy.patch"
fails = "bench"

# The review of the CTRL change found no fault in the RTL. These three
# patches bring in the likeliest wrong versions of the change instead: a
# count of every SACK, bank copies of CTRL that load only with traffic, and
# the two CTRL bits swapped.

[[fault]]
patch = "tests/faults/x1_count_sent_sacks.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/x2_stale_ctrl_copy.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/x3_swapped_ctrl_bits.patch"
fails = "bench"

# The review of the SATURATE change found no fault in the RTL; its one
# high-severity finding was a bench that still expected release 2.0. These
# patches bring in the likeliest wrong versions of the change: SATURATE not
# stored, a stop that ignores bit 31, and release 2.0's ID.

[[fault]]
patch = "tests/faults/x4_saturate_not_stored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/x5_stop_without_top.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/x6_release_2_0_id.patch"
fails = "bench"

# These patches bring back two faults of the RTL: the window class of the
# flushed pipeline without the advance of the update just ahead, and the
# arrival and rejection counts taken at the head of the input stage.

[[fault]]
patch = "tests/faults/f1_stale_window_class.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/f2_count_at_head.patch"
fails = "bench"
