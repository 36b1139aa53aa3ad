Hand-off views of run p6
========================

``make views`` ran on the final database of run p6 (the sixth full pass) from commit 21f0e31 at 4
threads, six sessions of about a minute each. It wrote the abstract, the timing models at SS and
FF, and four constraint files, one for each of func and shift at each corner.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` covers every occupied layer with one box of the die,
and the floorplan's routing obstruction over the notch makes every layer occupied, so the stock
abstract blocked the whole 367.20 x 229.50 um box on M1 to M9, the 146.88 x 103.14 um notch
included. The views stage now cuts the notch out of each obstruction. Each of the 16 layers of
the abstract (the four threshold implants, M1 to M9, and the pad layer) holds the L as two
rectangles, and nothing lies over the notch::

    SIZE 367.2 BY 229.5 ;
    ...
      OBS
        LAYER LVTN ;
         RECT 0.000 0.000 367.200 126.360 ;
         RECT 0.000 126.360 220.320 229.500 ;
        ...
        LAYER M9 ;
         RECT 0.000 0.000 367.200 126.360 ;
         RECT 0.000 126.360 220.320 229.500 ;

The abstract has 1,690 pins. The M9 straps of VDD and VSS stop at the notch (for example
``RECT 225.96 2.151 227.56 125.36`` east of the bend, against ``RECT 204.36 2.151 205.96 227.56``
west of it). The stage stops if a pin or a power wire of the block lies in the notch, and it did
on the bad input ``tests/cases/notch_pin.tcl``, which moves ``flt_valid`` into the notch of the
power grid database::

    Error: views.tcl, 123 pin flt_valid lies in the notch

Constraints for the top
-----------------------

The block's own constraints give each port budget against the mean clock arrival, with a
``-reference_pin`` on one of its register clock pins, which does not exist when the block is an
abstract. The views stage now measures the mean arrival of each clock at its registers on the
extracted database, one corner a session, and writes constraints with ideal clocks and that
arrival as the clock latency. No file names a pin inside the block (0 ``-reference_pin`` in all
four)::

    hilltop_tc_func_slow.sdc:  set_clock_latency 622.6000 [get_clocks {clk}]
    hilltop_tc_func_slow.sdc:  set_clock_latency 66.9000 [get_clocks {ctl_clk}]
    hilltop_tc_func_fast.sdc:  set_clock_latency 382.4000 [get_clocks {clk}]
    hilltop_tc_func_fast.sdc:  set_clock_latency 45.0000 [get_clocks {ctl_clk}]
    hilltop_tc_shift_slow.sdc: set_case_analysis 1 [get_ports {scan_en}]

Port delays in ``hilltop_tc_func_slow.sdc`` (1,772 input and 1,596 output delays)::

    set_input_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {tau_valid}]
    set_input_delay 330.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {flt_ready}]
    set_input_delay 515.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {l2_fill_valid}]
    set_input_delay 2000.0000 -clock [get_clocks {ctl_clk}] -max -add_delay [get_ports {ctl_req}]
    set_input_delay 420.0000 -clock [get_clocks {ctl_clk}] -max -add_delay [get_ports {scan_in[15]}]
    set_output_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {tau_ready}]
    set_output_delay 330.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {flt_valid}]
    set_output_delay 515.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {l2_rd_valid}]
    set_output_delay 2000.0000 -clock [get_clocks {ctl_clk}] -max -add_delay [get_ports {ctl_ack}]
    set_input_delay 0.0000 -clock [get_clocks {clk}] -add_delay [get_ports {rst_n}]

Each budget has its 0 ps minimum beside it. The reset bounds and the clock-crossing bounds name
only ports and clocks, and shift mode has the 10 ns periods with ``scan_en`` at 1. Shift mode
takes the func insertion, because with ``scan_en`` held the timer passes no edge through the
clock gates. The grade's derates stay out of these files.

Timing models
-------------

Written one corner a session, the fast model keeps the fast delays: the first clock-to-output
entry of ``flt_valid`` is 899.6 ps at SS and 522.3 ps at FF, the clock insertion included.

Not run: no top has read these views, so the abstract, the models and the constraints were not
tried in a placement or a timing run of a GPU top. The figures rest on run p6's database, which
misses setup and hold (run record Sixth full pass), and on the typical-only SRAM models, so the
models' delays are estimates.
