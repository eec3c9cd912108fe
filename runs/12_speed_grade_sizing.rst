Release 1.2 at 0.800 ns
=======================

Release 1.2's routed database and its extracted parasitics (the ECO stage's
``fill_max.odb`` and ``fill_max.spef``) were timed with the speed grade's
functional constraints, ``core_clk`` at 0.800 ns, and the shared ``shift``
constraints, at the slow and fast corners, with no change to the layout. The
script is ``fast/size.tcl`` and the target ``make fast-size``, at commit
bb7b499. It was run on release 1.2 as rebuilt in that build folder, whose
report equals the one on the layout of run 11 line for line.

============  ===========  ===========  ========  ==========  =========
scene         setup WNS    setup TNS    failing   hold WNS    failing
============  ===========  ===========  ========  ==========  =========
func, SS      -67.3 ps     -7,429.6 ps  330       met         0
func, FF      met          0            0         met         0
shift, SS     met          0            0         met         0
shift, FF     met          0            0         met         0
============  ===========  ===========  ========  ==========  =========

Failing setup endpoints at SS by unit::

    unit                     endpoints   worst_ps
    lane front ends               186      -64.0
    deskew FIFOs                   17      -61.5
    alignment controller           18      -54.5
    head queues                    29      -37.6
    crossbar                        3      -35.6
    control registers              77      -67.3

Worst setup slack at SS by path group::

    slip loop, avail to avail                             -43.3       14
    slip loop, avail to lock counters                     -64.0       15
    FIFO write                                            111.2        0
    FIFO counts and held_count                            -61.5       13
    macro read to capture registers                       494.6        0
    capture registers to crossbar input registers         207.8        0
    head queues                                           -37.6       29
    crossbar                                              -35.6        3
    alignment controller                                  -54.5       18
    event counters                                        -67.3       77
    register request into the core                         86.7        0
    crossbar to rows                                       56.9        0
    lane inputs                                            50.2        0
    status outputs                                         49.6        0
    register slice, APB side                              596.5        0

The worst path runs from ``u_control_registers.request_seen`` through the
write decode to ``g_counter[7].count[3]``: 784 ps from the launch clock pin
to the data pin, through 19 cells, all LVT or RVT, against 717 ps available.
The slip loop's worst path, from ``avail[3]`` to ``bad_count[5]`` of lane 0,
takes 800 ps through 17 cells, with 15.5 ps lost to skew between its launch
and capture clocks. The macro read paths and the FIFO write paths keep half
the period or more. Every port group keeps about 50 ps.

Diagnosis: every miss is a register-to-register path of the core clock that
is up to 10.7% too slow, the flow's 10 ps repair margin included, with no
structural cause. SLVT cells are 15 to 19% faster than LVT at SS in the
kit's Liberty, so a threshold swap on the failing cones closes them without
an RTL change. The Speed grade plan is written from this run, and its
review (Design review, section "Speed grade") added the groups of the second
table and the port budgets.

The run read every register and port path at SS and FF. It did not extract
parasitics again, and it did not time the macros at other than their typical
view with the 10% derate.
