# ----------------------------------------------------------------------
# quagga_abw_window.sdc  Window compare of release 1.1, mode func
# ----------------------------------------------------------------------
#
# Read after quagga_abw.sdc. Times in ps.

# ----------------------------------------------------------------------
# Clock clk: mask of the scheduler's record 1
# ----------------------------------------------------------------------

# The query position, key position, window and record address that form
# record 1's mask are loaded by the record and take gates, which open
# only on an unstalled edge of slot cycle 0, and record 1 is loaded by
# the record gate too. The compare therefore has two clk periods. The
# assertion a_record_two_cycles in the scheduler fails if those gates
# ever open on two edges in a row.
set window_from [get_pins {u_compute.u_scheduler.record_address*/CLK \
                           u_compute.u_scheduler.active_*/CLK \
                           u_compute.u_scheduler.key_position*/CLK}]
set window_to   [get_pins {u_compute.u_scheduler.record_mask*1*/D}]
set_multicycle_path 2 -setup -from $window_from -to $window_to
set_multicycle_path 1 -hold  -from $window_from -to $window_to
