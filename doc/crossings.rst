.. Written by scripts/crossing_table.tcl from the clock_tree.tcl reports of /var/cache/myeik/rel/flow/results/asap7/myeik_ibc/base/6_final.odb.

Clock-pair crossings
====================

Every ordered pair of the four clock domains is listed in both modes. The skew is the
capture register's clock latency less the launch register's, over every register pair
of the crossing, and the slack is the worst between registers of the two domains (ps).
A synchronous pair must stay within 80 ps of skew with no negative slack.

In shift mode clk_core reaches every register, so a domain there is the branch of the
tree that serves the registers of that clock in func mode, and every pair is synchronous.

=====  ========  ========  ============  =============  ========  ========  ==============  ========  ========  ==============
mode   launch    capture   clocks        SS skew        SS setup  SS hold   FF skew         FF setup  FF hold   within targets
=====  ========  ========  ============  =============  ========  ========  ==============  ========  ========  ==============
func   clk_core  clk_mem   synchronous   -68.8 to 37.4  6.5       53.1      -54.2 to 27.2   421.8     27.2      yes
func   clk_core  clk_cmd   synchronous   -59.4 to 0.2   496.0     63.6      -45.2 to -4.8   668.6     31.1      yes
func   clk_core  clk_ring  asynchronous  -              745.7     no check  -               848.9     no check  yes
func   clk_mem   clk_core  synchronous   -23.8 to 66.6  113.9     49.1      -13.2 to 54.4   533.2     7.2       yes
func   clk_mem   clk_cmd   synchronous   none           none      none      none            none      none      no crossing
func   clk_mem   clk_ring  asynchronous  -              none      none      -               none      none      no crossing
func   clk_cmd   clk_core  synchronous   -0.1 to 52.7   495.3     51.6      0.9 to 40.4     743.6     4.5       yes
func   clk_cmd   clk_mem   synchronous   none           none      none      none            none      none      no crossing
func   clk_cmd   clk_ring  asynchronous  -              none      none      -               none      none      no crossing
func   clk_ring  clk_core  asynchronous  -              652.7     no check  -               838.1     no check  yes
func   clk_ring  clk_mem   asynchronous  -              none      none      -               none      none      no crossing
func   clk_ring  clk_cmd   asynchronous  -              none      none      -               none      none      no crossing
shift  clk_core  clk_mem   synchronous   -68.8 to 37.4  8766.5    53.1      -54.2 to 27.2   9181.8    27.2      yes
shift  clk_core  clk_cmd   synchronous   -59.4 to 0.2   9316.0    63.6      -45.2 to -4.8   9488.6    31.1      yes
shift  clk_core  clk_ring  synchronous   -53.2 to -1.5  9414.6    64.6      -51.4 to -18.3  9512.8    40.1      yes
shift  clk_mem   clk_core  synchronous   -23.8 to 66.6  8843.9    49.1      -13.2 to 54.4   9263.2    7.2       yes
shift  clk_mem   clk_cmd   synchronous   none           none      none      none            none      none      no crossing
shift  clk_mem   clk_ring  synchronous   none           none      none      none            none      none      no crossing
shift  clk_cmd   clk_core  synchronous   -0.1 to 52.7   9225.3    51.6      0.9 to 40.4     9473.6    4.5       yes
shift  clk_cmd   clk_mem   synchronous   none           none      none      none            none      none      no crossing
shift  clk_cmd   clk_ring  synchronous   none           none      none      none            none      none      no crossing
shift  clk_ring  clk_core  synchronous   13.4 to 32.4   9343.1    83.2      20.0 to 40.0    9547.0    13.0      yes
shift  clk_ring  clk_mem   synchronous   none           none      none      none            none      none      no crossing
shift  clk_ring  clk_cmd   synchronous   none           none      none      none            none      none      no crossing
=====  ========  ========  ============  =============  ========  ========  ==============  ========  ========  ==============

Asynchronous crossings
----------------------

clk_ring reaches the other clocks only through the schemes of the [[crossing]] entries
of the signoff configuration, and each of its paths is held to the set_max_delay bound
of the SDC (ps), with no hold check. The slack is against that bound. A scan link joins
two chains across the domains and carries nothing while scan_en is 0.

====  ========  ========  ===================  =========  =====  ========  ========  ==========================================
mode  launch    capture   scheme               registers  bound  SS slack  FF slack  worst register at SS
====  ========  ========  ===================  =========  =====  ========  ========  ==========================================
func  clk_core  clk_ring  scan link            1          1000   745.7     848.9     u_core.u_res_in.port_data[101]$_DFF_P_
func  clk_core  clk_ring  qualified handshake  37         1000   829.6     916.0     u_ring_core.snapshot_bv_count[2]$_DFFE_PP_
func  clk_core  clk_ring  synchronizer         3          1000   844.1     922.2     u_ring_core.status_request$_SDFFE_PN0P_
func  clk_ring  clk_core  qualified handshake  168        1000   652.7     838.1     u_ring_node.send_base_y[10]$_DFFE_PP_
func  clk_ring  clk_core  synchronizer         3          1000   675.8     844.3     u_ring_node.status_ack$_DFF_P_
====  ========  ========  ===================  =========  =====  ========  ========  ==========================================
