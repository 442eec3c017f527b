run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
route1,repair_place,0.693,0.000,-0.559,,,1562601,7615d51-dirty
route1,clock_tree,1.001,0.000,0.099,,,1591016,7615d51-dirty
route1,global_route,0.955,0.000,0.100,0,,1594866,7615d51-dirty
route1,detail_route,,,,,0,1594877,7615d51-dirty
route1,final,0.853,0.000,0.049,,0,1594877,7615d51-dirty
route2,repair_place,0.693,0.000,-0.559,,,1562601,7615d51-dirty
route2,clock_tree,1.035,0.000,0.150,,,1630300,7615d51-dirty
route2,global_route,0.822,0.000,0.150,0,,1641407,7615d51-dirty
route2,detail_route,,,,,0,1641413,7615d51-dirty
route2,final,0.737,0.000,0.075,,0,1641413,7615d51-dirty
route3,repair_place,0.493,0.000,-0.580,,,1563014,4561f00-dirty
route3,clock_tree,0.878,0.000,0.100,,,1595432,4561f00-dirty
route3,global_route,0.755,0.000,0.100,0,,1600126,4561f00-dirty
route3,detail_route,,,,,0,1600131,4561f00-dirty
route3,final,0.662,0.000,0.062,,0,1600131,4561f00-dirty
route3,signoff_slack,0.763,0.000,0.055,,,,4561f00-dirty
route3-slew,clock_tree,0.875,0.000,0.098,,,1592175,4561f00-dirty
route3-slew,global_route,0.778,0.000,0.100,0,,1597116,4561f00-dirty
route3-slew,final,0.404,0.000,0.049,,0,1597116,4561f00-dirty
route3-hold,clock_tree,0.878,0.000,0.149,,,1634322,4561f00-dirty
route3-hold,global_route,0.714,0.000,0.150,0,,1639823,4561f00-dirty
route3-hold,final,0.601,0.000,0.090,,0,1639829,4561f00-dirty
gates-span200,final,0.513,0.000,0.061,,0,1644853,3d597fe-dirty
freeze,global_place,-0.477,-1.020,-0.480,,,,843a9c7
freeze,repair_place,0.734,0.000,-0.484,,,1617417,843a9c7
freeze,clock_tree,0.855,0.000,0.100,,,1646517,843a9c7
freeze,global_route,0.789,0.000,0.100,0,,1648189,843a9c7
freeze,final,0.650,0.000,0.055,,0,1648189,843a9c7
freeze,signoff,0.887,0.000,0.061,,0,1648189,843a9c7
release-candidate,signoff,0.887,0.000,0.061,,0,1648189,1b5a170
release-1.0,signoff,0.887,0.000,0.061,,0,1648189,61322e5
eco1-first,global_route,-0.325,-3.677,0.078,,,1673499,9b028e3-dirty
eco1-first,signoff_trial,-0.062,,0.047,,0,,9b028e3-dirty
eco1-or-patch,signoff_trial,0.435,0.000,0.055,,0,,9b028e3-dirty
eco1,repair,0.573,0.000,0.078,,,1675480,b3957d0
eco1,global_route,0.286,0.000,0.096,,,1675480,b3957d0
eco1,final,0.130,0.000,0.056,,0,1675480,b3957d0
release-1.1-tfa,signoff,0.887,0.000,0.061,,0,1648189,b3957d0
release-1.1,signoff,0.417,0.000,0.062,,0,1675480,b3957d0
pwr1-dry,final,0.832,0.000,0.062,,0,1671958,40667c5-dirty
pwr1-1,repair_place,0.508,0.000,-0.439,,,1617532,70b4960
pwr1-1,clock_tree,0.902,0.000,0.100,,,1646252,70b4960
pwr1-1,global_route,0.668,0.000,0.100,11,,1648636,70b4960
pwr1-1,final,0.626,0.000,0.040,,0,1648641,70b4960
release-1.2,signoff,0.804,0.000,0.059,,0,1648641,3124984
s160-t0,clock_tree,0.058,0.000,0.100,,,1653132,77f0594-dirty
s160-t0,final,0.066,0.000,0.045,,0,1656831,77f0594-dirty
s160-t2,repair_place,0.048,0.000,-0.496,,,1615608,77f0594-dirty
s160-t2,clock_tree,0.113,0.000,0.100,,,1626629,77f0594-dirty
s160-t2,global_route,0.112,0.000,0.100,19,,1630399,77f0594-dirty
s160-t2,final,0.029,0.000,0.029,,0,1630399,77f0594-dirty
s160-t4,repair_place,0.047,0.000,-0.497,,,1702444,77f0594-dirty
s160-t4,clock_tree,0.085,0.000,0.100,,,1716747,77f0594-dirty
s160-t4,global_route,0.031,0.000,0.100,26,,1722164,77f0594-dirty
s160-t4,final,0.035,0.000,0.057,,0,1722164,77f0594-dirty
s160-t9,repair_place,-0.500,-2.124,-0.529,,,1623118,094f355-dirty
s160-t9,clock_tree,0.058,0.000,0.100,,,1647772,094f355-dirty
s160-t9,global_route,0.054,0.000,0.100,1,,1651127,094f355-dirty
s160-t9,final,0.064,0.000,0.072,,0,1651127,094f355-dirty
s160-t10,repair_place,-0.500,-2.124,-0.529,,,1623118,094f355-dirty
s160-t10,clock_tree,0.006,0.000,0.100,,,1651192,094f355-dirty
s160-t10,global_route,-0.010,-0.010,0.100,6,,1654021,094f355-dirty
s160-t10,final,-0.007,-0.007,0.077,,0,1654021,094f355-dirty
s160-t11,repair_place,-0.441,-1.491,-0.466,,,1622608,094f355-dirty
s160-t11,clock_tree,0.078,0.000,0.100,,,1650026,094f355-dirty
s160-t11,global_route,0.088,0.000,0.100,1,,1655382,094f355-dirty
s160-t11,final,0.086,0.000,0.066,,0,1655382,094f355-dirty
s160-t12,repair_place,-0.441,-1.491,-0.466,,,1622608,094f355-dirty
s160-t12,clock_tree,0.129,0.000,0.100,,,1647135,094f355-dirty
s160-t12,global_route,0.151,0.000,0.100,2,,1651457,094f355-dirty
s160-t12,final,0.161,0.000,0.034,,0,1651457,094f355-dirty
s160-1,repair_place,-0.441,-1.491,-0.466,,,1622608,bf680ef
s160-1,clock_tree,0.078,0.000,0.100,,,1650026,bf680ef
s160-1,global_route,0.088,0.000,0.100,1,,1655382,bf680ef
s160-1,final,0.086,0.000,0.066,,0,1655382,bf680ef
s160-t13,repair_place,-0.441,-1.491,-0.466,,,1622608,ebac294-dirty
s160-t13,clock_tree,0.174,0.000,0.100,,,1650902,ebac294-dirty
s160-t13,global_route,0.186,0.000,0.100,2,,1654342,ebac294-dirty
s160-t13,final,0.186,0.000,0.041,,0,1654342,ebac294-dirty
s160-t14,repair_place,-0.441,-1.491,-0.466,,,1622608,ebac294-dirty
s160-t14,clock_tree,0.244,0.000,0.100,,,1651562,ebac294-dirty
s160-t14,global_route,0.260,0.000,0.100,1,,1655854,ebac294-dirty
s160-t14,final,0.219,0.000,0.064,,0,1655854,ebac294-dirty
release-1.3,signoff,0.113,0.000,0.063,,0,1655382,f06dc36
s160-t15,final,0.047,0.000,0.059,,,1657307,9ac5c83-dirty
s160-t16,repair_place,0.161,0.000,-0.527,,,1622338,9ac5c83-dirty
s160-t16,clock_tree,0.187,0.000,0.100,,,1650459,9ac5c83-dirty
s160-t16,global_route,0.177,0.000,0.100,1,,1653921,9ac5c83-dirty
s160-t16,final,0.098,0.000,0.044,,0,1653932,9ac5c83-dirty
s160-t17,repair_place,0.161,0.000,-0.527,,,1622338,322999a-dirty
s160-t17,clock_tree,0.187,0.000,0.100,,,1653072,322999a-dirty
s160-t17,global_route,0.180,0.000,0.100,1,,1655237,322999a-dirty
s160-t17,final,0.146,0.000,0.048,,0,1655248,322999a-dirty
release-1.3,signoff,0.195,0.000,0.045,,0,1655248,5603266
area1-t1,global_place,-0.180,-0.180,-0.640,,,,3fb6818
area1-t1,repair_place,-0.242,-0.727,-0.614,,,1614551,3fb6818
area1-t1,clock_tree,0.199,0.000,0.100,,,1644555,3fb6818
area1-t1,global_route,0.174,0.000,0.100,25,,1649400,3fb6818
area1-t1,final,0.186,0.000,0.057,,0,1649405,3fb6818
area1-t2,global_place,-0.320,-0.410,-0.610,,,,3fb6818
area1-t2,repair_place,-0.527,-2.456,-0.611,,,1616136,3fb6818
area1-t2,clock_tree,0.218,0.000,0.100,,,1648872,3fb6818
area1-t2,global_route,-0.249,-0.437,0.100,824,,1653077,3fb6818
area1-t3,global_place,-0.180,-0.180,-0.640,,,,3fb6818-dirty
area1-t3,repair_place,-0.242,-0.727,-0.614,,,1614551,3fb6818-dirty
area1-t3,clock_tree,0.167,0.000,0.085,,,1662059,3fb6818-dirty
area1-t3,global_route,0.150,0.000,0.100,24,,1667297,3fb6818-dirty
area1-t3,final,0.145,0.000,0.052,,0,1667302,3fb6818-dirty
area1-t4,global_place,0.160,0.000,-0.580,,,,3fb6818-dirty
area1-t4,repair_place,-0.036,-0.036,-0.585,,,1613340,3fb6818-dirty
area1-t4,clock_tree,0.192,0.000,0.097,,,1667620,3fb6818-dirty
area1-t4,global_route,0.189,0.000,0.100,20,,1674322,3fb6818-dirty
area1-t4,final,0.187,0.000,0.061,,0,1674328,3fb6818-dirty
area1-t5,global_place,0.160,0.000,-0.580,,,,3fb6818-dirty
area1-t5,repair_place,-0.254,-0.254,-0.604,,,1614710,3fb6818-dirty
area1-t5,clock_tree,0.212,0.000,0.094,,,1662627,3fb6818-dirty
area1-t5,global_route,0.225,0.000,0.100,29,,1667097,3fb6818-dirty
area1-t5,final,0.225,0.000,0.038,,0,1667097,3fb6818-dirty
area1-t6,global_place,0.160,0.000,-0.580,,,,3fb6818-dirty
area1-t6,repair_place,0.129,0.000,-0.636,,,1615135,3fb6818-dirty
area1-t6,clock_tree,0.164,0.000,0.094,,,1661730,3fb6818-dirty
area1-t6,global_route,0.172,0.000,0.100,18,,1666442,3fb6818-dirty
area1-t6,final,0.156,0.000,0.058,,0,1666448,3fb6818-dirty
area1-t7,global_place,-0.180,-0.180,-0.640,,,,3fb6818-dirty
area1-t7,final,0.162,0.000,0.060,,0,,3fb6818-dirty
area1-t8,global_place,-0.180,-0.180,-0.640,,,,3fb6818-dirty
area1-t8,final,0.147,0.000,0.057,,0,,3fb6818-dirty
area1-t9,global_place,-0.180,-0.180,-0.640,,,,3fb6818-dirty
area1-t9,repair_place,-0.242,-0.727,-0.614,,,1614551,3fb6818-dirty
area1-t9,clock_tree,0.167,0.000,0.085,,,1662115,3fb6818-dirty
area1-t9,global_route,0.148,0.000,0.100,24,,1666422,3fb6818-dirty
area1-t9,final,0.141,0.000,0.073,,0,1666428,3fb6818-dirty
area1-t10,global_place,-0.180,-0.180,-0.640,,,,3fb6818-dirty
area1-t10,clock_tree,0.180,0.000,0.100,,,1663193,3fb6818-dirty
area1-t10,global_route,0.175,0.000,0.100,27,,1667861,3fb6818-dirty
area1-t10,final,0.170,0.000,0.058,,0,1667861,3fb6818-dirty
area1-t9,signoff_slack,0.145,0.000,0.075,,,,3fb6818-dirty
release-1.4,signoff,0.145,0.000,0.075,,0,1666428,ec6f90e
release-1.4-tfa_s160,signoff,0.195,0.000,0.045,,0,1655248,ec6f90e
l6-t1,global_place,0.100,0.000,-0.440,,,,f9148ab
l6-t1,repair_place,-0.046,-0.052,-0.455,,,1948255,f9148ab
l6-t1,clock_tree,0.207,0.000,0.100,,,1983693,f9148ab
l6-t1,global_route,0.208,0.000,0.100,65,,1989418,f9148ab
l6-t1,detail_route,,,,,0,,f9148ab
l6-t2,global_place,0.010,0.000,-0.460,,,,f9148ab
l6-t2,repair_place,-0.104,-0.193,-0.477,,,1947830,f9148ab
l6-t2,clock_tree,0.215,0.000,0.100,,,1980128,f9148ab
l6-t2,global_route,0.208,0.000,0.100,10,,1985718,f9148ab
l6-t2,detail_route,,,,,0,,f9148ab
l6-t3,global_place,-0.550,-2.610,-0.440,,,,f9148ab
l6-t3,repair_place,-0.750,-4.129,-0.448,,,1951818,f9148ab
l6-t3,clock_tree,0.212,0.000,0.100,,,1984182,f9148ab
l6-t3,global_route,0.199,0.000,0.100,2,,1988471,f9148ab
l6-t3,final,0.201,0.000,0.070,,0,1988476,f9148ab
l6-t4a,global_place,0.110,0.000,-0.460,,,,f9148ab
l6-t4a,repair_place,-0.235,-0.934,-0.471,,,1949162,f9148ab
l6-t4a,clock_tree,0.133,0.000,0.100,,,1982402,f9148ab
l6-t4a,global_route,0.127,0.000,0.100,40,,1989030,f9148ab
l6-t4a,detail_route,,,,,0,,f9148ab
l6-t4b,global_place,0.070,0.000,-0.430,,,,f9148ab
l6-t4b,repair_place,-0.155,-0.155,-0.445,,,1951795,f9148ab
l6-t4b,clock_tree,0.215,0.000,0.100,,,1983891,f9148ab
l6-t4b,global_route,0.204,0.000,0.100,13,,1989636,f9148ab
l6-t4b,detail_route,,,,,0,,f9148ab
l6-t5,global_place,0.070,0.000,-0.440,,,,f9148ab
l6-t5,repair_place,-0.136,-0.746,-0.439,,,1949468,f9148ab
l6-t5,clock_tree,0.223,0.000,0.100,,,1982364,f9148ab
l6-t5,global_route,0.228,0.000,0.100,9,,1987252,f9148ab
l6-t5,detail_route,,,,,0,,f9148ab
l6-t7,global_place,-1.100,-1.800,-0.410,,,,f9148ab
l6-t7,repair_place,0.058,0.000,-0.442,,,1945880,f9148ab
l6-t7,clock_tree,0.234,0.000,0.100,,,1978236,f9148ab
l6-t7,global_route,0.225,0.000,0.100,1,,1983189,f9148ab
l6-t7,detail_route,,,,,0,,f9148ab
l6-t8a,global_place,-1.100,-1.800,-0.410,,,,f9148ab
l6-t8a,repair_place,0.058,0.000,-0.442,,,1945880,f9148ab
l6-t8a,clock_tree,0.203,0.000,0.097,,,1994306,f9148ab
l6-t8a,global_route,0.200,0.000,0.100,2,,1999903,f9148ab
l6-t8a,final,0.199,0.000,0.044,,0,1999909,f9148ab
l6-t8b,global_place,-1.100,-1.800,-0.410,,,,f9148ab
l6-t8b,repair_place,0.058,0.000,-0.442,,,1945880,f9148ab
l6-t8b,clock_tree,0.234,0.000,0.100,,,1978236,f9148ab
l6-t8b,global_route,0.225,0.000,0.100,1,,1983189,f9148ab
l6-t8b,final,0.234,0.000,0.052,,0,1983195,f9148ab
l6-t9,global_place,-1.100,-1.800,-0.410,,,,f9148ab
l6-t9,repair_place,0.075,0.000,-0.435,,,1991782,f9148ab
l6-t9,clock_tree,0.193,0.000,0.100,,,2019336,f9148ab
l6-t9,global_route,0.190,0.000,0.100,2,,2024790,f9148ab
l6-t9,final,0.165,0.000,0.063,,0,2024795,f9148ab
l6-t10,global_place,-1.100,-1.800,-0.410,,,,f9148ab
l6-t10,repair_place,0.058,0.000,-0.442,,,1945880,f9148ab
l6-t10,clock_tree,0.234,0.000,0.100,,,1977615,f9148ab
l6-t10,global_route,0.225,0.000,0.100,3,,1981621,f9148ab
l6-t10,final,0.233,0.000,0.061,,0,1981627,f9148ab
l6-t11,global_place,-1.100,-1.800,-0.410,,,,f9148ab
l6-t11,repair_place,0.058,0.000,-0.442,,,1945880,f9148ab
l6-t11,clock_tree,0.234,0.000,0.100,,,1978101,f9148ab
l6-t11,global_route,0.227,0.000,0.100,4,,1982589,f9148ab
l6-t11,final,0.231,0.000,0.056,,0,1982594,f9148ab
release-1.5,signoff,0.257,0.000,0.063,,0,1982594,350eefc
mend-1.0,final,0.844,0.000,0.040,5,0,1641505,31d145f
mend-1.1,final,0.793,0.000,0.026,1,0,1668915,31d145f
mend-1.2,final,0.814,0.000,0.054,1,0,1652388,31d145f
mend-1.3,final,0.183,0.000,0.066,2,0,1655957,31d145f
mend-1.4,final,0.178,0.000,0.046,8,0,1668992,31d145f
mend-1.5,final,0.185,0.000,0.052,2,0,1983068,31d145f
mend-1.0,signoff,0.977,0.000,0.031,,0,,8870d6f
mend-1.1,signoff,0.981,0.000,0.031,,0,,8870d6f
mend-1.3,signoff,0.232,0.000,0.052,,0,,8870d6f
mend-1.4,signoff,0.210,0.000,0.062,,0,,8870d6f
mend-1.5,signoff,0.237,0.000,0.064,,0,,8870d6f
mend-1.2,signoff,1.057,0.000,0.063,,0,,8870d6f
