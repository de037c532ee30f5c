Flat timing across the hierarchy
================================

Sign-off times the top by the partitions' Liberty views, so it leaves out the paths inside them and can
read hold at the boundary better than the flat design. We timed the whole strip flat (make flat-timing):
the top's final netlist with each partition's final netlist linked in, and every level's extracted
parasitics read with -path for each instance, at SS and FF in both modes. The inputs are the whole
sign-off runs of the partitions and the top's second whole run, all at commit 7e03043.

::

    mode   corner  setup ns   hold ns  top setup  top hold unannotated
    func   SS        0.0357    0.0212       none      none         202
    func   FF        0.2849    0.0079       none      none         202
    shift  SS        4.2032    0.0212       none      none         202
    shift  FF        4.5671    0.0079       none      none         202

The top's own sign-off timing, on the partitions' views, gave setup +54.1 ps and hold +12.4 ps. Flat, the
worst setup path is +35.7 ps at SS, inside a partition (the slice alone signs off at +27.2 ps with its
port budgets, which are tighter than the real top-level drivers), and the worst hold is +7.9 ps at FF.
Both are met. The columns "top setup" and "top hold" are empty because the script ran while the top's
sign-off was still running and had not written its report. 202 nets are not annotated: we have not yet
read which they are, and list that as unchecked.

On the rebuilt base (run base_signoff) the script ran on finished results and filled every column: setup
+35.7 ps at SS and hold +7.8 ps at FF in func mode, beside the top's +39.3 and +11.0 ps. It now lists each
unannotated driver with its class; the 205 of that run are unused outputs (188), unread AHB inputs (12)
and tie cells (5), and none carries a timed path. The record base_signoff gives the classes in full.
