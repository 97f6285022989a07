run,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,note
01,d59d631,synthesis,,,,,,70139,17871,ISSUE_INTERVAL 8; 68889 cells and 17735 um2 at 10
02,6884e24,global placement,-110.4,-178659,,,,,19370,before repair; ideal clock
02,6884e24,placement,3.7,0,,,,72572,19373,after repair_design and repair_timing; ideal clock; placement parasitics
02,6884e24,global route,-47.5,-1731,,0,,72572,19373,congestion run on the placed database; ideal clock; global-route parasitics
03,6884e24,clock tree,-7.5,-51.3,5.3,,,,20403,working tree before 6884e24; hold at FF; 7327 hold buffers
03,6884e24,global route,-70.2,-8381,-6.5,0,,,,before repair on global routes; incremental reroute stopped after 70 minutes
04,81376d0,clock tree,-7.5,-32.2,1.4,,,,19953,placement of 68aa80d; hold at FF; 2507 hold buffers; placement parasitics
04,81376d0,global route,,,,77,,,,five congestion iterations on the clock tree database; the full route was stopped after 50 minutes
05,f478bb8,synthesis,,,,,,69208,17751,frozen RTL; counts include the six macros
05,938dd92,placement,3.45,0,,,,72057,19306,ideal clock; placement parasitics; SLVT 26 cells
05,2cf5e7d,clock tree,-38.9,-49.4,10.05,,,,19846,486 hold buffers; SRAM clocks 366 to 392 ps against a mean of 368 ps
05,2cf5e7d,global route,0.1,,10.04,0,,,19874,after repair on global-route parasitics; -64.7 and -0.9 ps before it
05,4ecb6af,detailed route,,,,,31248,,,markers after the first pass of 71 minutes; stopped in the second pass at the end of the session
06,fb19686,detailed route,,,,0,0,,,fresh guides with M2 0.5 and M3 0.35; 12 threads; 7 passes in 2 h 59 min; 26243 markers after the first; 814106 um
06,fb19686,sign-off,-77.9,-1705,-10.1,,248,75473,11302,whole signoff run; FAIL in drc slack clocks electrical; drc counts the judged markers of 76 of 378 windows
07,b3dcf39,clock tree,-48.9,-332,10.0,,,,19862,trial 3 of the port-register clock balance; worst port register -44.5 ps off the mean; 1389 hold cells in all
07,b3dcf39,global route,-41.0,-1600,-55.1,0,,,,trial 3 after repair; not routed
08,81cf664,power grid,,,,,0,,,grid alone with 0.544 um M8 straps; sign-off drc in 76 of 378 windows and in a second draw; 195 M6.W.2 and 49 V7.M7.EN.1 on the run 06 grid
08,81cf664,global route,26.5,0,-0.4,0,,,19907,after repair with 60 ps setup margin and the fresh route on M2 0.5 and M3 0.35; -60.9 ps and -9.13 ns before repair
08,291639c,change stage trial,-77.9,-1705,-9.6,,0,,,on run 06's routed database; figures before repair; repairs reached +10.1 ps setup and +5.1 ps hold on their own estimates; route clean after five passes in 2 h 58 min; no database written
09,e52052a,global route,26.5,0,-0.4,0,,,19907,clean build of run 08's flow; same figures as run 08
09,e52052a,detailed route,24.8,0,0.8,0,0,,,flow's reading on extracted parasitics (both corners in one session); 7 passes in 1 h 20 min at 12 threads; 807002 um; 916801 vias
09,e52052a,sign-off timing of the routed database,4.0,0,-13.1,,,,,signoff --only timing before the change stage; hold miss is shift mode rst_n at SS; func hold +0.8 at FF; port skew 84.9 ps; 4 slew pins; not a sign-off
09,b20afd5,change stage clock round route,,,,,5,,,31 nets with 77086 held as special wiring; attempt 1: 3 markers in 31 min; attempt 2 on 5 nets (2 held): 5 markers in 30 min; not judged; repair round not run
10,1695ebd,change stage clock round route,,,,,3,,,33 nets with 77088 held as special wiring; one attempt of two passes in 30 min; 3 markers; its wiring feeds only the repair round's extraction
10,1695ebd,change stage repair round,30.7,0,10.2,,,,,flow's reading after repairs on the clock round's parasitics (both corners in one session); before: -6.1 ps setup and -86.8 ps hold (scan SI of moved registers); 8 slew buffers; 15 resized; 63 hold buffers
10,1695ebd,change stage full detailed route,,,,0,0,,,every signal wire destroyed and routed again from the kept guides; 7 passes in 1 h 10 min at 12 threads; 807604 um; 917052 vias; 0 antenna
10,1695ebd,sign-off of the change stage's database,-18.5,-18.5,8.8,,0,75804,11345,whole signoff run; setup miss result_ready to result_last at SS; port skew 62.4 ps at SS (6 registers); shift hold and slew met; drc lvs ir power pass
10,76a831f,flavour swaps (first form),5.1,0,8.8,,,,,swaps made in the timing session; the swapped cells' nets lost their wires; lvs found 8 open nets; run stopped
10,c069402,flavour swaps,5.1,0,8.8,,,,,SS alone and FF alone as sign-off; 3 cells on the result_last path and 2 clk_regs leaf buffers to SLVT; every wire kept
10,c069402,sign-off of the final database,5.0,0,8.8,0,0,75804,11345,SIGNOFF PASS; port skew 55.1 ps at SS; worst slew 302.4 ps; IR 1.23%; power 57.60 mW; drc on 76 of 378 windows
11,842e40b,make signoff from a clean checkout,5.0,0,8.8,0,0,75804,11345,SIGNOFF PASS; own checks pass but the view check; every signoff.csv figure equal to run 10; 5 h 8 min
12,981c92d,Liberty models and view check,,,,,,,,run 10 final database; 0 of 58 group checks a corner over 5 ps; largest 1.8 ps; five view faults fail as they must
13,e572530,make signoff from a clean checkout (release 1.1),5.0,0,8.8,0,0,75804,11345,SIGNOFF PASS; own checks pass; layout and views equal to runs 10 and 12; --release SIGNOFF PASS; 5 h 20 min
