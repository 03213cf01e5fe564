run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
lane_pair-01,lane_pair,place,0.061,0.000,-0.064,0.099,not routed,16043
lane_pair-02,lane_pair,place,0.047,0.000,-0.063,0.099,not routed,16124
obu_top-01,obu_top,place,-0.678,-92.967,0.010,n/a,not routed,182711
obu_top-02,obu_top,place,-0.617,-98.497,0.010,n/a,not routed,185353
obu_top-03,obu_top,place,-0.368,-59.725,0.008,n/a,not routed,185340
obu_top-04,obu_top,place (failed in detailed placement),n/a,n/a,n/a,n/a,not routed,185340
obu_top-05,obu_top,place,-6.533,-2508.267,0.008,n/a,not routed,185340
obu_top-06,obu_top,place,-4.586,-7412.278,0.010,n/a,not routed,185340
obu_top-07,obu_top,place,-0.368,-59.725,0.008,0.099,not routed,185340
lane_pair-03,lane_pair,place,0.062,0.000,-0.066,0.099,not routed,16124
obu_top-08,obu_top,place,-0.329,-29.950,0.006,0.099,not routed,185340
obu_top-09,obu_top,place,-0.002,-0.002,0.010,0.099,not routed,185353
lane_pair-04,lane_pair,route,0.041,0.000,0.009,0,0,16124
lane_pair-05,lane_pair,signoff,0.051,0.000,0.011,0,0,16124
lane_pair-06,lane_pair,signoff,0.046,0.000,0.007,0,0,16124
obu_top-10,obu_top,route,0.066,0.000,-0.024,0,0,185353
obu_top-11,obu_top,signoff,-0.313,n/a,-0.202,0,0,185390
lane_pair-07,lane_pair,signoff,0.046,0.000,0.007,0,0,16124
obu_top-12,obu_top,signoff (timing and clocks only),-0.049,n/a,-0.005,n/a,n/a,189323
obu_top-13,obu_top,route,n/a,n/a,n/a,n/a,n/a,189323
obu_top-14,obu_top,route,n/a,n/a,n/a,n/a,n/a,189323
obu_top-15,obu_top,signoff (timing and electrical only),-0.733,n/a,0.016,n/a,n/a,189323
lane_pair-08,lane_pair,signoff,0.046,0.000,0.007,0,0,16124
obu_top-16,obu_top,signoff (stopped after timing),-0.980,n/a,n/a,n/a,n/a,189323
obu_top-17,obu_top,signoff,-0.862,n/a,0.017,0,0,189323
obu_top-18,obu_top,signoff (stopped after ir),-0.044,n/a,n/a,0,n/a,189323
obu_top-19,obu_top,signoff (stopped after timing),-0.077,n/a,n/a,0,n/a,189323
obu_top-20,obu_top,signoff (timing and electrical only),0.035,0.000,0.015,0,n/a,189323
obu_top-21,obu_top,signoff (timing and electrical only),0.038,0.000,0.016,0,n/a,189323
obu_top-22,obu_top,signoff,0.035,0.000,0.015,0,0,189322
lane_pair-09,lane_pair,signoff --release,0.046,0.000,0.007,0,0,16124
obu_top-23,obu_top,signoff --release (gatesim failed: bench changed mid-run),0.035,0.000,0.015,0,0,189322
release-1.0,lane_pair,signoff --release,0.046,0.000,0.007,0,0,16124
release-1.0,obu_top,signoff --release,0.035,0.000,0.015,0,0,189322
lane_pair-10,lane_pair,signoff (record failed: figures moved),0.062,0.000,0.008,0,0,16124
obu_top-24,obu_top,signoff (rtl; slack -0.015 shift and -0.003 hold),-0.015,-0.015,-0.003,0,0,188718
lane_pair-11,lane_pair,signoff --record,0.043,0.000,0.006,0,0,16124
obu_top-25,obu_top,signoff --record,0.033,0.000,0.023,0,0,189322
release-1.1,lane_pair,signoff --release,0.043,0.000,0.006,0,0,16124
release-1.1,obu_top,signoff --release,0.033,0.000,0.023,0,0,189322
lane_pair-12,lane_pair,signoff --record,0.053,0.000,0.010,0,0,16124
obu_top-base-1,obu_top,signoff --only timing (shift setup),-0.051,,,,,189322
obu_top-base-2,obu_top,signoff --record (figures written again by obu_top-base-3),,,,0,0,189322
obu_top-26,obu_top,signoff --record (own clock script: skew 136.8 ps),0.029,0.000,0.007,0,0,189322
obu_top-base-3,obu_top,signoff --record,0.036,0.000,0.010,0,0,189322
obu_top-27,obu_top,signoff --record,0.036,0.000,0.011,0,0,189322
release-1.2,lane_pair,signoff --release,0.053,0.000,0.010,0,0,16124
release-1.2,obu_top-base,signoff --release,0.036,0.000,0.010,0,0,189322
release-1.2,obu_top,signoff --release,0.036,0.000,0.011,0,0,189322
lane_pair-13,lane_pair,signoff --only slack (1.000 ns baseline),0.019,0.000,0.002,,,
obu_top-28,obu_top,signoff --only slack (1.000 ns baseline),-0.049,-0.157,0.020,,,
lane_pair-14,lane_pair,signoff --only slack,0.023,0.000,-0.004,,,
obu_top-29,obu_top,signoff --only slack (electrical: reg_irq slew),-0.024,-0.062,0.003,,,
obu_top-30,obu_top,signoff --only slack (electrical: reg_irq slew),-0.031,-0.031,0.011,,,
obu_top-31,obu_top,signoff --only slack,-0.006,-0.023,0.015,,,
obu_top-32,obu_top,signoff --only slack,-0.012,-0.101,0.026,,,
obu_top-33,obu_top,signoff --only slack,-0.027,-0.042,0.022,,,
obu_top-34,obu_top,signoff --only slack,0.009,0.000,0.005,,,
obu_top-35,obu_top,signoff --record (clocks: bist_done port skew 79.7 ps; bist_fail clock slew),0.009,0.000,0.005,0,0,189322
lane_pair-13,lane_pair,signoff --record (rebuilt in obu_top-35),0.019,0.000,0.002,0,0,16124
obu_top-36,obu_top,signoff --record --only slack clocks electrical power ir,0.035,0.000,0.005,,,189322
obu_top-37,obu_top,signoff --only slack,-0.025,-0.025,0.002,,,
obu_top-38,obu_top,signoff --record --only slack clocks electrical power ir,0.047,0.000,-0.004,,,
obu_top-39,obu_top,signoff --record --only slack clocks electrical power ir exceptions routing placement,0.021,0.000,0.012,0,,189322
release-1.3,lane_pair,signoff --release,0.019,0.000,0.002,0,0,16124
release-1.3,obu_top,signoff --release,0.021,0.000,0.012,0,0,189322
obu_top-40,obu_top,signoff --record (setup -0.0038 shift),-0.004,-0.004,0.014,0,,189322
obu_top-41,obu_top,signoff --release (core_reset early arrival +50 ps; refused),0.056,0.000,0.010,,,189322
obu_top-42,obu_top,signoff --only timing (reset tree on M6 and M7),-0.021,-0.021,,,,189322
obu_top-43,obu_top,signoff --only timing (north row's own centre buffer),0.006,0.000,0.017,,,189322
obu_top-44,obu_top,signoff --record (28 passed; levels found no partition run),0.006,0.000,0.017,,,189322
lane_pair-15,lane_pair,signoff (layout of lane_pair-14 rebuilt; SIGNOFF PASS 29 checks),0.010,0.000,0.007,,,16124
lane_pair-16,lane_pair,signoff --record (layout of lane_pair-14 rebuilt; SIGNOFF PASS 28 checks; figures equal to the record),0.010,0.000,0.007,,,16124
obu_top-45,obu_top,signoff --record (layout of obu_top-43 rebuilt; SIGNOFF PASS 29 checks; 186.97 mW),0.006,0.000,0.017,,,189322
release-1.4,lane_pair,signoff --release,0.010,0.000,0.007,0,0,16124
release-1.4,obu_top,signoff --release,0.006,0.000,0.017,0,0,189322
