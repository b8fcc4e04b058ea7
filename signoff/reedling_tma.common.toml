# The kit's Liberty views charge each macro's clock pin about 3 mW. The copies
# written by flow/macro_views.py carry the same timing without power groups, so
# power and IR count each macro at the figure in power.macro_mw.
[[macro]]
name = "fakeram_256x128"
lib = "build/views/fakeram_256x128.lib"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = "build/views/fakeregfile_64x64.lib"
model = ["tb/models/fakeregfile_64x64.sv"]

# Outside shift the chain ends keep the shift budget's share of their clock's
# period, which is 3 ns of 10 ns.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[allow]]
what = "unread_input"
names = ["desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]",
  "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]"]
reason = "bits 123 to 112 are reserved and ignored in every packet kind"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_en", "scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement, and scan_out is tied low in the RTL until then"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.*"]
reason = "core reset, asynchronous at the pin, asserted at once and released through u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_host_reset_sync.*"]
reason = "host reset, asynchronous at the pin, asserted at once and released through u_host_reset_sync"

# export queue pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_export_queue.*"]
to = ["u_export_queue.u_write_pointer_sync.first_q*"]
reason = "Gray-coded write pointer of the export queue, from clk into host_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_export_queue.*"]
to = ["u_export_queue.u_read_pointer_sync.first_q*"]
reason = "Gray-coded read pointer of the export queue, from host_clk into clk"

# forwarded resets and stop flags
[[crossing]]
scheme = "synchroniser"
from = ["u_host_reset_sync.*", "u_export_queue.*"]
to = ["u_export_queue.u_host_reset_to_core.first_q*", "u_export_queue.u_host_stop_to_core.first_q*"]
reason = "host reset and host stop flag, single-bit levels forwarded into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.*", "u_export_queue.*"]
to = ["u_export_queue.u_core_reset_to_host.first_q*", "u_export_queue.u_core_stop_to_host.first_q*"]
reason = "core reset and core stop flag, single-bit levels forwarded into host_clk"

# The queue words cross inside the fakeregfile_64x64 macros, written on clk and
# read on host_clk, where the crossing search does not look.
