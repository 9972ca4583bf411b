.. Written by scripts/crossing_table.tcl from the clock_tree.tcl reports of /var/cache/myeik/f8/flow/results/asap7/myeik_ibc/base/6_final.odb.

Clock-pair crossings
====================

Every ordered pair of the four clock domains is listed in both modes. The skew is the
capture register's clock latency less the launch register's, over every register pair
of the crossing, and the slack is the worst between registers of the two domains (ps).
A synchronous pair must stay within 80 ps of skew with no negative slack.

In shift mode clk_core reaches every register, so a domain there is the branch of the
tree that serves the registers of that clock in func mode, and every pair is synchronous.

=====  ========  ========  ============  ==============  ========  ========  ==============  ========  ========  ==============
mode   launch    capture   clocks        SS skew         SS setup  SS hold   FF skew         FF setup  FF hold   within targets
=====  ========  ========  ============  ==============  ========  ========  ==============  ========  ========  ==============
func   clk_core  clk_mem   synchronous   -65.6 to 32.0   59.6      41.2      -49.9 to 21.3   436.7     14.2      yes
func   clk_core  clk_cmd   synchronous   -52.1 to 20.4   431.8     51.6      -40.2 to 8.1    625.1     21.7      yes
func   clk_core  clk_ring  asynchronous  -               722.7     no check  -               834.6     no check  yes
func   clk_mem   clk_core  synchronous   -21.6 to 62.6   56.8      89.9      -11.5 to 46.3   492.3     22.2      yes
func   clk_mem   clk_cmd   synchronous   none            none      none      none            none      none      no crossing
func   clk_mem   clk_ring  asynchronous  -               none      none      -               none      none      no crossing
func   clk_cmd   clk_core  synchronous   -25.8 to 54.3   524.1     50.5      -12.4 to 40.5   745.1     11.1      yes
func   clk_cmd   clk_mem   synchronous   none            none      none      none            none      none      no crossing
func   clk_cmd   clk_ring  asynchronous  -               none      none      -               none      none      no crossing
func   clk_ring  clk_core  asynchronous  -               640.2     no check  -               831.3     no check  yes
func   clk_ring  clk_mem   asynchronous  -               none      none      -               none      none      no crossing
func   clk_ring  clk_cmd   asynchronous  -               none      none      -               none      none      no crossing
shift  clk_core  clk_mem   synchronous   -65.6 to 32.0   8819.6    41.2      -49.9 to 21.3   9196.7    14.2      yes
shift  clk_core  clk_cmd   synchronous   -52.1 to 20.4   9251.8    51.6      -40.2 to 8.1    9445.1    21.7      yes
shift  clk_core  clk_ring  synchronous   -55.3 to -24.4  9345.3    59.6      -51.2 to -30.7  9467.5    37.2      yes
shift  clk_mem   clk_core  synchronous   -21.6 to 62.6   8786.8    89.9      -11.5 to 46.3   9222.3    22.2      yes
shift  clk_mem   clk_cmd   synchronous   none            none      none      none            none      none      no crossing
shift  clk_mem   clk_ring  synchronous   none            none      none      none            none      none      no crossing
shift  clk_cmd   clk_core  synchronous   -25.8 to 54.3   9254.1    50.5      -12.4 to 40.5   9475.1    11.1      yes
shift  clk_cmd   clk_mem   synchronous   none            none      none      none            none      none      no crossing
shift  clk_cmd   clk_ring  synchronous   none            none      none      none            none      none      no crossing
shift  clk_ring  clk_core  synchronous   21.8 to 43.8    9339.5    85.2      28.8 to 49.0    9547.6    14.2      yes
shift  clk_ring  clk_mem   synchronous   none            none      none      none            none      none      no crossing
shift  clk_ring  clk_cmd   synchronous   none            none      none      none            none      none      no crossing
=====  ========  ========  ============  ==============  ========  ========  ==============  ========  ========  ==============

Asynchronous crossings
----------------------

clk_ring reaches the other clocks only through the schemes of the [[crossing]] entries
of the signoff configuration, and each of its paths is held to the set_max_delay bound
of the SDC (ps), with no hold check. The slack is against that bound. A scan link joins
two chains across the domains and carries nothing while scan_en is 0.

====  ========  ========  ===================  =========  =====  ========  ========  ==========================================
mode  launch    capture   scheme               registers  bound  SS slack  FF slack  worst register at SS
====  ========  ========  ===================  =========  =====  ========  ========  ==========================================
func  clk_core  clk_ring  scan link            1          1000   722.7     834.6     u_core.u_res_in.fifo[0][82]$_DFFE_PP_
func  clk_core  clk_ring  synchronizer         3          1000   742.1     876.9     u_ring_core.config_ack$_DFF_P_
func  clk_core  clk_ring  qualified handshake  38         1000   829.9     916.3     u_ring_core.snapshot_fs_count[5]$_DFFE_PP_
func  clk_ring  clk_core  qualified handshake  168        1000   640.2     831.3     u_ring_node.send_fs_visible[0]$_DFFE_PP_
func  clk_ring  clk_core  synchronizer         3          1000   736.7     873.0     u_ring_node.config_request$_SDFFE_PN0P_
====  ========  ========  ===================  =========  =====  ========  ========  ==========================================
