First placement of the top
==========================

T1 floorplanned ``broach_sm`` with the abstract of the placed partition
(P3) and placed it globally with P3's slow and fast timing views. The
outline follows from the partition, the 10 um gaps in a row, the spine and
the margins::

    outline: die 1062.720 x 441.990 um, partition 252.180 x 210.060 um, spine 11.610 um

The channel check measured every gap between partitions on the floorplan:
10.044 um within a row and 11.610 um across the spine, against 12 um.

The flow's placement stage stopped at its own check after global placement::

    Warning: There are 2 input ports missing set_input_delay.
      cfg_rst_n
      core_rst_n
    Warning: There are 6842 unconstrained endpoints.
      mp0_op_a[0]

The reset inputs carry a maximum delay to their synchronizers in place of an
input delay, which the check does not accept. The math-pipe outputs are
driven by the partitions' output registers, and the partition's timing view
has their clock-to-output arcs; why the top's check sees them unconstrained
has not been found yet. Neither is settled.

To measure the placement, the global placement was run by hand outside make
and timed at SS and FF with ideal clocks and estimated parasitics::

    worst slack max -231.66
    tns max -969.85
    worst slack min 3.42
    u_instruction_spine.ingress_op0[4]$_DFF_P_/D   -231.66 (VIOLATED)
    axi_phase (output)                             -190.88 (VIOLATED)
    u_slice7/bist_active (broach_slice)            -162.17 (VIOLATED)
    inst_ready1 (output)                            -76.23 (VIOLATED)

The worst paths run from the west pins to the ingress registers and from
the west end's registers to ``axi_phase`` and into the slices' BIST inputs.
Global placement spread the west end's logic along the 442 um west edge,
and the pin-to-register wire took about 300 ps of buffers, against the
390 ps that the 720 ps input budget leaves. The next run needs the ingress,
egress and ready registers held beside their pins and the BIST broadcast
registered on its way along the spine; no ``repair_timing`` has run on the
top yet. The top's cell count at synthesis is 24,485 (8,142 flip-flops),
against the plan's estimate of about 10,000.

The picture ``broach_sm_global.png`` beside this record is T1.
