Flow timing against sign-off at the top
=======================================

The routed top of run ``t-route-m9`` is the layout that the whole sign-off run ``t-signoff-whole-2`` judged. The flow read its setup slack at SS 21 ps lower than sign-off did, and its hold slack a little higher:

=================== ========== ==========
figure              flow       sign-off
=================== ========== ==========
setup, SS           +15.5 ps   +36.6 ps
hold, SS            +23.9 ps   +19.9 ps
hold, FF            +6.4 ps    +5.8 ps
=================== ========== ==========

We compared the two extractions net by net and the worst paths endpoint by endpoint to find where the difference comes from, and changed the top's routed stages to extract as sign-off does.

What was run
------------

Both SPEF files of that layout (the flow's ``final.spef`` and sign-off's SS parasitics) were reduced to one line a net: total, grounded and coupling capacitance, the sum of resistances, the resistance from the driver to the farthest load, and the largest Elmore delay to a load. The routed length on each layer and the vias on each cut layer came from the flow's ``final.def``, and a least-squares fit over all 66,041 nets gave each extraction's capacitance and resistance per micron of each layer.

The paths were timed three ways on the same layout, each at the 20 worst setup endpoints of sign-off at SS and its 20 worst hold endpoints at SS and at FF:

- the flow's timer with the flow's SPEF, both corners in one session as in the finish stage;
- the flow's timer with sign-off's SPEF, which separates the extraction from the timer;
- OpenSTA in OpenROAD, one corner a session, with sign-off's SPEF, libraries and layout database. It gave exactly sign-off's worst slacks (+36.6, +19.9 and +5.8 ps), so its path reports stand in for sign-off's.

Sign-off was not run again. All of these sessions are analyses on the existing layout, outside the flow.

Partitions under the top's wires
--------------------------------

Sign-off extracts the same top DEF that the flow writes. It reads ``final.def`` with the partition's abstract, which blocks M1 to M6 over the whole partition, and not the partitions' own routing. Neither extraction therefore sees the partitions' M5 and M6 wires. Only 2,365 um of the top's wire runs over the partitions, all on M7 (4% of the M7 length), and the two extractions read it at 0.117 and 0.115 fF/um. This is not a cause of the difference. Both extractions are optimistic there, since the partitions' wires under that M7 are missing.

Capacitance by layer
--------------------

The flow's extraction reads 9.6% more total capacitance than sign-off's (164.3 pF against 149.9 pF over the same nets), and the excess grows towards the lower layers. Resistance agrees. The fitted wire resistance per micron is the same within 0.1% on every layer, and the total is 1.7% lower in the flow, from the vias.

===== =========== ============== ================== ======= =============== ===================
layer length (um) C flow (fF/um) C sign-off (fF/um) C diff  R flow (ohm/um) R sign-off (ohm/um)
===== =========== ============== ================== ======= =============== ===================
M2    127201      0.2267         0.1885             +20.3 % 29.71           29.69              
M3    160081      0.2052         0.1834             +11.9 % 31.26           31.28              
M4    198458      0.2379         0.2211             +7.6 %  18.03           18.03              
M5    84990       0.2069         0.1871             +10.6 % 18.99           18.98              
M6    142371      0.2243         0.2215             +1.3 %  11.88           11.88              
M7    53837       0.1624         0.1566             +3.7 %  12.51           12.50              
===== =========== ============== ================== ======= =============== ===================

=== ====== ============ ================
cut vias   R flow (ohm) R sign-off (ohm)
=== ====== ============ ================
V1  194712 17.1         17.6            
V2  331849 17.0         17.8            
V3  122089 17.1         17.7            
V4  98794  11.7         12.3            
V5  41297  11.6         12.2            
V6  37112  8.1          8.6             
=== ====== ============ ================

Both extractions are given the same cut resistances, and the fit reads sign-off's vias about 0.5 ohm higher. Where that comes from was not traced. No signal net of the top uses V7 or any cut above it, so the missing V9 value in the flow (sign-off gives 6.3 ohm) changes nothing for timing. It is now set all the same.

The split between grounded and coupling capacitance differs far more than the total. Sign-off keeps 58% of the capacitance as coupling (1.42 million couplings of 0.1 fF and more) and the flow 33% (0.85 million). Both timers count a coupling as grounded, so only the total matters for slack.

Grouped by the layer that carries most of each net (nets over 20 um long):

========== ====== ======= ================ ============
main layer nets   total C driver-to-load R Elmore delay
========== ====== ======= ================ ============
M2         1315   +16.2 % -1.4 %           +10.6 %     
M3         1545   +12.8 % -1.8 %           +7.3 %      
M4         3540   +8.0 %  -1.5 %           +3.0 %      
M5         733    +8.5 %  -1.4 %           +3.7 %      
M6         2490   +4.0 %  -1.3 %           -2.7 %      
M7         557    +4.1 %  -1.1 %           -0.5 %      
========== ====== ======= ================ ============

The long M7 nets (up to 220 um and 2.9 kohm) agree within 4% of capacitance and 1.3 ps of Elmore delay in this layout. The 50 nets with the largest difference in total capacitance are short, M2-heavy data nets:

======================= =========== ============================= =========== =============== ========= ============ ================ ================ ====================
net                     length (um) layers (% of length)          C flow (fF) C sign-off (fF) diff (fF) R flow (ohm) R sign-off (ohm) Elmore flow (ps) Elmore sign-off (ps)
======================= =========== ============================= =========== =============== ========= ============ ================ ================ ====================
``net40754``            136         M2 62 M3 25 M4 11             31.1        26.5            +4.6      4587         4684             43.3             38.1                
``_00826_``             90          M2 79 M3 19                   21.6        17.0            +4.6      3458         3506             34.8             28.1                
``mesh1_req_source[6]`` 86          M2 95                         19.9        15.4            +4.5      2644         2648             27.3             34.7                
``net41541``            162         M2 17 M4 38 M5 16 M6 19       43.3        38.9            +4.4      3868         3957             54.8             50.6                
``net51939``            78          M2 85 M3 12                   19.6        15.3            +4.3      3600         3654             38.3             30.9                
``_15606_``             84          M2 87 M3 12                   21.0        17.0            +4.1      4036         4101             42.1             35.2                
``net51928``            81          M2 84 M3 11                   18.9        14.9            +4.1      3728         3785             36.6             29.6                
``net41788``            155         M2 16 M3 28 M4 13 M5 18 M6 19 37.3        33.3            +4.0      1503         1543             10.2             9.7                 
``net202``              74          M2 92                         16.4        12.5            +3.9      2445         2456             18.2             18.1                
``net43192``            128         M2 24 M3 49 M4 13             29.8        25.9            +3.9      1364         1395             8.6              7.7                 
``net51868``            84          M2 83 M3 14                   20.0        16.1            +3.9      4323         4400             44.3             37.4                
``net41659``            79          M2 92                         16.9        13.0            +3.8      3137         3170             25.6             20.9                
``net40826``            121         M2 52 M3 11 M4 35             28.7        25.0            +3.7      4904         4979             64.7             56.6                
``net40732``            91          M2 72 M3 19                   23.0        19.3            +3.7      4520         4601             52.4             44.9                
``net41662``            86          M2 81 M3 14                   17.9        14.2            +3.7      4066         4131             37.6             30.4                
``net43145``            139         M2 21 M3 38 M4 13 M5 18       31.2        27.6            +3.7      1279         1304             8.9              8.1                 
``net42781``            126         M2 52 M3 24 M4 11             30.2        26.6            +3.7      2274         2307             19.2             17.5                
``net52257``            94          M2 50 M3 28 M4 12 M5 10       20.7        17.1            +3.6      4570         4654             45.9             38.0                
``net53720``            68          M2 65 M3 16 M4 17             16.5        12.9            +3.6      3747         3827             30.5             24.1                
``net41760``            139         M2 16 M3 52 M4 11 M5 16       31.7        28.1            +3.5      1564         1601             8.8              8.1                 
``_15213_``             92          M2 56 M3 10 M4 13 M5 13       22.7        19.2            +3.5      3952         4020             44.9             38.5                
``net43278``            124         M2 14 M3 33 M4 24 M5 21       29.9        26.4            +3.5      1596         1635             11.3             10.3                
``net43186``            147         M2 18 M3 50 M4 15 M5 14       31.9        28.4            +3.5      1408         1431             8.3              7.7                 
``net41759``            140         M2 22 M3 53 M4 10             32.8        29.3            +3.5      1071         1089             6.8              6.4                 
``_15602_``             91          M2 62 M3 26 M4 12             22.5        19.0            +3.5      4763         4855             55.8             48.6                
``_15603_``             82          M2 84                         19.4        15.9            +3.5      3568         3619             34.3             29.0                
``net43239``            109         M2 22 M3 45 M4 24             26.6        23.1            +3.5      1573         1610             10.5             9.6                 
``net42741``            80          M2 70 M3 28                   17.7        14.3            +3.5      1927         1958             9.8              8.3                 
``net51859``            95          M2 64 M3 15 M4 21             20.6        17.1            +3.5      4334         4406             45.8             39.0                
``net52782``            146         M4 42 M5 15 M6 31             38.9        35.4            +3.5      4195         4284             77.3             72.8                
``net43138``            133         M2 27 M3 51                   30.4        27.0            +3.5      1214         1239             7.9              7.1                 
``net43205``            131         M2 23 M3 33 M5 23 M7 12       28.3        24.9            +3.4      952          970              3.7              3.3                 
``net43161``            133         M2 22 M3 41 M5 20             31.2        27.8            +3.4      1347         1378             8.9              8.2                 
``net43333``            83          M2 79 M3 16                   20.8        17.4            +3.4      2763         2820             17.9             15.1                
``net51935``            69          M2 84                         16.7        13.2            +3.4      3518         3582             29.4             24.1                
``net51934``            84          M2 62 M3 26                   18.6        15.2            +3.4      4228         4304             38.6             32.0                
``net43179``            121         M2 18 M3 44 M4 22 M5 13       27.5        24.1            +3.4      1381         1414             7.6              7.0                 
``net43195``            131         M2 28 M3 53 M4 16             30.1        26.7            +3.4      1045         1061             6.6              6.2                 
``net43187``            132         M2 23 M3 44 M4 16 M5 14       28.6        25.2            +3.4      1158         1180             5.5              5.0                 
``net43223``            131         M3 14 M4 28 M5 36 M6 13       32.7        29.4            +3.4      1235         1266             11.7             10.9                
``_15593_``             85          M2 63 M3 18 M4 10             20.8        17.4            +3.4      4325         4410             46.3             39.7                
``net41074``            113         M2 27 M3 11 M4 39 M5 13 M6 10 30.7        27.4            +3.4      4939         5051             78.0             71.8                
``_13668_``             91          M2 64 M3 17 M4 14             20.9        17.6            +3.4      3713         3771             35.1             30.2                
``net41771``            159         M2 16 M3 28 M5 20 M7 23       33.5        30.2            +3.3      995          1015             8.1              7.5                 
``net43201``            125         M2 15 M3 40 M4 21 M5 13 M6 11 30.0        26.7            +3.3      1152         1182             7.1              6.5                 
``net43142``            132         M2 18 M3 44 M4 16 M5 18       30.2        26.9            +3.3      1103         1119             5.8              5.3                 
``_13915_``             55          M2 92                         13.8        10.4            +3.3      1931         1945             12.5             11.8                
``net42981``            79          M2 76 M3 12 M4 11             18.8        15.5            +3.3      4058         4133             36.0             29.8                
``_14718_``             77          M2 85 M3 14                   18.0        14.7            +3.3      3754         3816             32.8             27.6                
``net51852``            66          M2 95                         14.6        11.3            +3.3      2360         2377             17.0             14.8                
======================= =========== ============================= =========== =============== ========= ============ ================ ================ ====================

Paths
-----

At the 20 worst setup endpoints the flow read slack 16.7 ps lower than sign-off on average (6.8 to 22.8 ps). The flow's extraction accounts for 14.4 ps of it and the flow's timer for 2.3 ps. The extra capacitance shows up in the cell delays (15.3 ps more on average), because it loads the drivers, while the wire delays are 1.4 ps shorter in the flow, from the lower resistance.

Seven of the 20 paths start at another register in the flow than in sign-off. They run from ``u_mesh_ingress1.port_header[48]``, where the flow's timer reads the A1 fall arc of ``_42071_`` (AO33x2) at 72.1 ps and OpenSTA at 66.8 ps, with the same input slew (22.5 ps) and load (1.50 fF). On those paths the timer alone reads 5.8 to 10.1 ps lower. On the other 13 it is within 0.5 ps. On no path did the flow's timer read setup more than 0.1 ps above sign-off.

Setup at SS (slack in ps, cell and net delay summed along the data path; ``*`` marks a different start point in the flow; launch and capture are clock latencies, flow minus sign-off):

=========================================== ==== ========================= ======== ========= ============= ======== ============ =========== ============
endpoint                                    flow flow timer, sign-off SPEF sign-off cell flow cell sign-off net flow net sign-off launch diff capture diff
=========================================== ==== ========================= ======== ========= ============= ======== ============ =========== ============
``u_subchannel0/req_wdata[181]``            16.9 36.5                      36.6     514.9     500.5         64.9     66.1         +1.1        -5.2        
``router.g_subchannel[3].data_from[7]/D`` * 15.5 32.5                      38.3     814.2     794.7         30.5     28.8         +3.1        +2.3        
``u_subchannel0/req_wdata[160]``            22.5 40.2                      40.4     526.3     513.2         62.0     63.4         +1.2        -5.2        
``u_mesh_ingress1.beat_from_skid[2]/D`` *   22.0 34.9                      40.5     833.6     815.2         12.5     12.7         +2.4        +2.0        
``u_subchannel3/req_wdata[69]``             31.3 41.3                      41.5     559.0     548.1         63.8     67.1         +1.1        -1.0        
``router.g_subchannel[3].data_from[5]/D`` * 19.6 36.4                      42.2     814.2     794.7         30.5     28.8         +3.1        +2.3        
``u_subchannel3/req_wdata[123]``            23.5 42.0                      42.2     561.1     543.1         67.6     69.7         +1.3        -1.0        
``u_subchannel3/req_wdata[182]``            32.0 42.3                      42.3     530.8     517.5         67.1     71.8         +1.4        -1.0        
``u_subchannel3/req_wdata[41]``             31.5 44.0                      44.1     517.5     504.4         75.2     77.5         +0.6        -1.0        
``u_subchannel0/req_wdata[194]``            26.0 44.5                      44.5     539.1     526.4         78.9     80.2         +1.7        -5.2        
``u_subchannel3/req_wdata[42]``             38.0 44.6                      44.8     525.0     516.1         75.0     79.1         +0.8        -1.0        
``u_subchannel3/req_wdata[53]``             31.9 44.4                      44.8     501.2     489.8         87.4     88.2         +1.1        -1.0        
``u_subchannel3/req_wdata[138]``            34.2 45.2                      45.3     524.5     510.4         57.3     61.4         +1.3        -1.0        
``router.g_subchannel[2].data_from[7]/D`` * 25.0 40.7                      46.5     760.7     740.7         43.0     42.3         +2.4        +2.2        
``router.g_subchannel[2].data_from[5]/D`` * 25.0 40.7                      46.5     760.7     740.7         43.0     42.3         +2.4        +2.2        
``u_mesh_ingress1.beat_from_skid[0]/D`` *   28.2 41.3                      46.9     833.6     815.2         12.5     12.7         +2.4        +2.0        
``u_subchannel3/req_slot[2]``               33.1 47.5                      48.0     549.4     534.1         75.6     78.1         +2.4        -1.0        
``u_subchannel0/req_wstrb[22]``             34.8 48.9                      49.1     499.6     489.3         80.9     83.3         +1.0        -5.2        
``u_mesh_ingress0.beat_from_skid[2]/D`` *   26.6 39.3                      49.4     826.0     805.4         10.0     8.8          +3.1        +2.5        
``u_subchannel0/req_wdata[192]``            32.2 49.9                      49.8     518.6     504.4         63.4     66.0         +1.1        -5.2        
=========================================== ==== ========================= ======== ========= ============= ======== ============ =========== ============

Hold agrees closely. At SS the flow read hold 1.1 ps higher on average (up to 4.0 ps), all of it from the extraction. At FF it read 0.0 ps on average (-2.5 to +1.4 ps). With sign-off's SPEF the flow's timer read the APB input paths at FF 1.0 ps lower, because the clock latency that their input delay refers to is 59.8 ps in the flow's session with both corners and 60.8 ps in sign-off's.

Hold at FF:

====================================== ==== ========================= ======== ========= ============= ======== ============ =========== ============
endpoint                               flow flow timer, sign-off SPEF sign-off cell flow cell sign-off net flow net sign-off launch diff capture diff
====================================== ==== ========================= ======== ========= ============= ======== ============ =========== ============
``u_apb_bridge.pwdata_sampled[29]/D``  7.1  4.8                       5.8      18.2      17.5          10.9     9.4          -1.4        -0.4        
``u_apb_bridge.pwdata_sampled[6]/D``   8.2  5.8                       6.8      19.1      18.1          12.2     10.6         -1.4        -0.2        
``u_apb_bridge.pwdata_sampled[20]/D``  6.4  5.9                       6.9      27.3      27.0          1.8      1.8          -1.4        -0.6        
``u_apb_bridge.paddr_sampled[7]/D``    8.8  6.4                       7.4      19.2      18.3          12.4     10.9         -1.4        -0.5        
``u_apb_bridge.pwdata_sampled[25]/D``  6.9  6.4                       7.4      21.0      21.0          8.2      7.9          -1.4        -0.4        
``u_apb_bridge.pwdata_sampled[17]/D``  7.7  7.0                       8.0      21.6      21.4          8.8      8.3          -1.4        -0.4        
``u_apb_bridge.pwdata_sampled[18]/D``  8.3  7.0                       8.1      22.2      21.3          7.6      7.4          -1.4        -0.4        
``u_apb_bridge.pwdata_sampled[24]/D``  8.6  7.4                       8.4      21.4      21.0          8.9      8.1          -1.4        -0.4        
``u_apb_bridge.pwdata_sampled[23]/D``  8.9  7.5                       8.5      21.8      21.3          9.1      8.3          -1.4        -0.4        
``u_apb_bridge.pwdata_sampled[28]/D``  7.3  7.5                       8.5      21.4      21.7          8.5      8.5          -1.4        -0.5        
``u_apb_bridge.pwdata_sampled[4]/D``   10.2 7.8                       8.9      20.0      18.9          13.4     11.8         -1.4        -0.2        
``u_apb_bridge.paddr_sampled[2]/D``    8.2  8.2                       9.2      18.5      18.6          11.9     11.5         -1.4        -0.2        
``u_read_tracker1.free_map[218]/SI``   9.3  9.2                       9.2      25.3      25.0          0.4      0.4          +0.5        +0.4        
``u_read_tracker1.free_map[133]/SI``   9.4  9.3                       9.3      24.7      24.4          0.3      0.3          +0.5        +0.5        
``u_read_tracker1.free_map[130]/SI``   9.4  9.3                       9.3      24.1      23.8          0.2      0.2          +0.4        +0.4        
``u_apb_bridge.pwdata_sampled[1]/D``   8.2  8.3                       9.4      21.8      21.9          9.0      8.7          -1.4        -0.2        
``u_apb_bridge.pwdata_sampled[26]/D``  6.9  8.4                       9.5      20.6      21.2          7.9      8.9          -1.4        -0.5        
``u_response_merge1.read_count[2]/SI`` 9.7  9.7                       9.7      25.4      25.2          0.9      0.9          +0.5        +0.5        
``u_mesh_ingress1.queue_sent[2]/SI``   10.0 9.7                       9.7      26.0      25.5          0.1      0.1          +0.1        +0.1        
``u_read_tracker1.free_map[79]/SI``    9.8  9.7                       9.7      25.8      25.5          0.2      0.2          +0.5        +0.5        
====================================== ==== ========================= ======== ========= ============= ======== ============ =========== ============

Fix
---

The flow's extraction offers no setting that moves it onto sign-off's. With sign-off's coupling reach (10 tracks) and context depth (5 layers), with each of its older engine versions and with its legacy engine, it left the total capacitance between 8.6% and 9.6% over sign-off's, with M2 still 20% high.

The top's routed stages now write the stage's DEF and extract it in an OpenROAD session with the same rules and cut resistances (``flow/extract.tcl``, called by ``extract_routed`` when the level's make file gives an extraction command). Its SPEF of the flow's ``final.def`` is identical to sign-off's after the header lines. The partition keeps the in-session extraction. Its correlation was not measured here.

The ECO's setup margin falls from 15 to 5 ps. With the same parasitics the flow's timer read the worst setup 4.1 ps below sign-off and no path more than 0.1 ps above it, and hold within 1 ps, lower in the flow. No margin is needed for the extraction any more. The 5 ps is for the nets that the ECO reroutes, which it repairs on global-route estimates before they are extracted. In ``t-route-m9`` the ECO aimed at 15 ps and read 15.5 ps after its reroute.

Results
-------

The new extraction was tried on copies of the routed database (``route.odb``) and the final one. The ECO and finish stages then ran again on the copy with the new margin (run ``t-eco-rcx``). The finish stage's fill and router check left no violation and its figures equal the ECO's.

====================== =============== =============== ===============
figure                 flow, before    flow, after     sign-off
====================== =============== =============== ===============
route, setup SS        -1.6 ps         +13.9 ps
route, hold SS         +16.0 ps        +14.8 ps
route, hold FF         +2.2 ps         +1.4 ps
final, setup SS        +15.5 ps        +32.5 ps        +36.6 ps
final, hold SS         +23.9 ps        +19.6 ps        +19.9 ps
final, hold FF         +6.4 ps         +4.8 ps         +5.8 ps
ECO cells, new / gone  49 / 29         43 / 19
ECO, setup SS          +15.5 ps        +13.9 ps
ECO, hold SS / FF      +23.9 / +6.4 ps +22.2 / +6.4 ps
ECO router violations  0               0
====================== =============== =============== ===============

The "final" rows are the same layout, timed with the old and the new extraction. The ECO run left setup alone, since the routed top already read 13.9 ps on the new parasitics, and repaired only hold. OpenSTA, one corner a session as above, read the trial at +14.8 ps setup at SS (the same endpoint, ``u_subchannel3/req_slot[1]``), +22.5 ps hold at SS and +7.4 ps at FF, each within 1 ps above the flow's figure. The trial ends with less setup slack than the old build had at sign-off (+36.6 ps), because the old ECO repaired to 15 ps on parasitics that already read 17 ps low, and so spent about 32 ps of margin.

What was not checked
--------------------

Sign-off was not run on the ECO trial, and the trial was not taken on to GDS and the hand-off views. The cause of the AO33x2 arc difference between the two timers was not traced. Neither timer counts crosstalk, and neither extraction sees the partitions' wires under the top's M7.

The rebuilt top
---------------

The top was then rebuilt on the partitions' routing band (run ``t-route-band-34c``) with this extraction at its routed stages, a 5 ps ECO setup margin, and hold repaired only in the ECO (run record Hold cells of the top). Its whole sign-off run ``t-signoff-whole-3`` read the same layout as follows:

=================== ============== ============== ==========================================
figure              flow, final    sign-off       worst path at sign-off
=================== ============== ============== ==========================================
setup, SS           +47.1 ps       +49.4 ps       scan hop from ``u_subchannel1`` (lockup
                                                  latch, falling edge) to ``u_subchannel2``
hold, SS            +13.8 ps       +14.4 ps
hold, FF            +4.6 ps        +4.6 ps
=================== ============== ============== ==========================================

Each figure lies within 2.3 ps of sign-off's, with the flow on the pessimistic side, so the 5 ps margin stays as set: it covers the nets that the ECO reroutes on global-route estimates, not the extraction.
