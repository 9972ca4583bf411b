.. Written by scripts/crossing_table.tcl from the clock_tree.tcl reports of /var/cache/myeik/rel4/flow/results/asap7/myeik_ibc/base/6_final.odb.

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
func   clk_core  clk_mem   synchronous   -54.8 to 52.0  22.7      39.9      -42.1 to 40.4   434.2     13.8      yes
func   clk_core  clk_cmd   synchronous   -47.0 to 11.0  509.9     50.7      -33.3 to 5.3    690.7     19.7      yes
func   clk_core  clk_ring  asynchronous  -              746.3     no check  -               850.0     no check  yes
func   clk_mem   clk_core  synchronous   -39.6 to 52.9  105.7     63.4      -27.7 to 41.0   519.2     21.7      yes
func   clk_mem   clk_cmd   synchronous   none           none      none      none            none      none      no crossing
func   clk_mem   clk_ring  asynchronous  -              none      none      -               none      none      no crossing
func   clk_cmd   clk_core  synchronous   -10.6 to 41.3  485.1     63.1      -10.4 to 29.5   733.4     14.1      yes
func   clk_cmd   clk_mem   synchronous   none           none      none      none            none      none      no crossing
func   clk_cmd   clk_ring  asynchronous  -              none      none      -               none      none      no crossing
func   clk_ring  clk_core  asynchronous  -              650.1     no check  -               837.0     no check  yes
func   clk_ring  clk_mem   asynchronous  -              none      none      -               none      none      no crossing
func   clk_ring  clk_cmd   asynchronous  -              none      none      -               none      none      no crossing
shift  clk_core  clk_mem   synchronous   -54.8 to 52.0  8782.7    39.9      -42.1 to 40.4   9194.2    13.8      yes
shift  clk_core  clk_cmd   synchronous   -47.0 to 11.0  9329.9    50.7      -33.3 to 5.3    9510.7    19.7      yes
shift  clk_core  clk_ring  synchronous   -55.3 to -1.6  9415.4    63.5      -52.9 to -18.8  9513.8    40.2      yes
shift  clk_mem   clk_core  synchronous   -39.6 to 52.9  8835.7    63.4      -27.7 to 41.0   9249.2    21.7      yes
shift  clk_mem   clk_cmd   synchronous   none           none      none      none            none      none      no crossing
shift  clk_mem   clk_ring  synchronous   none           none      none      none            none      none      no crossing
shift  clk_cmd   clk_core  synchronous   -10.6 to 41.3  9215.1    63.1      -10.4 to 29.5   9463.4    14.1      yes
shift  clk_cmd   clk_mem   synchronous   none           none      none      none            none      none      no crossing
shift  clk_cmd   clk_ring  synchronous   none           none      none      none            none      none      no crossing
shift  clk_ring  clk_core  synchronous   16.1 to 32.5   9343.5    81.3      23.4 to 39.3    9548.7    13.4      yes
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
func  clk_core  clk_ring  scan link            1          1000   746.3     850.0     u_core.u_res_in.port_data[101]$_DFF_P_
func  clk_core  clk_ring  qualified handshake  37         1000   828.9     915.7     u_ring_core.snapshot_bv_count[2]$_DFFE_PP_
func  clk_core  clk_ring  synchronizer         3          1000   852.2     925.9     u_ring_core.status_request$_SDFFE_PN0P_
func  clk_ring  clk_core  qualified handshake  168        1000   650.1     837.0     u_ring_node.send_base_y[10]$_DFFE_PP_
func  clk_ring  clk_core  synchronizer         3          1000   675.4     844.4     u_ring_node.status_ack$_DFF_P_
====  ========  ========  ===================  =========  =====  ========  ========  ==========================================
