run,commit,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2)
flow-0,4429621,thin_tile,placed,-29.8,-176.3,0.4,,,2781.3
flow-0,4429621,thin_tile,routed,63.6,0.0,4.7,0,0,2781.3
flow-0,4429621,merlot_aoi,placed,-66.8,-307.7,13.5,,,33240.9
flow-0,4429621,merlot_aoi,routed,57.4,0.0,1.3,,0,33240.9
flow-1,20a8569,merlot_aoi,routed,57.4,0.0,1.3,,0,33240.9
signoff-1,20a8569,thin_tile,signed off: FAIL,42.5,0.0,17.3,0,0,2781.3
signoff-2,a1d75ca,thin_tile,signed off: OPEN,42.5,0.0,17.3,0,0,2781.3
signoff-3,20a8569,merlot_aoi,signed off: FAIL,,,,,,33240.9
flow-2,dc35a39,merlot_aoi,routed,107.2,0.0,-2.5,68,0,33240.9
signoff-4,dc35a39,merlot_aoi,signed off: FAIL,58.1,0.0,9.5,68,81,33240.9
flow-3,152ff21 trial,merlot_aoi,routed,21.1,0.0,-12.6,,0,33240.9
flow-4,152ff21 trial,merlot_aoi,routed,25.0,0.0,-4.7,,0,33240.9
flow-5,152ff21,merlot_aoi,routed,60.6,0.0,2.3,,0,33240.9
signoff-5,4216edd,thin_tile,signed off: PASS,42.5,0.0,17.3,0,0,2781.3
signoff-6,4216edd,merlot_aoi,signed off: FAIL,30.4,0.0,10.0,,0,33240.9
flow-6,943c710,merlot_aoi,placed,-89.1,-991.2,13.8,,,33240.9
flow-6,943c710,merlot_aoi,routed,71.8,0.0,2.1,107,0,33240.9
signoff-7,943c710,thin_tile,signed off: PASS,42.5,0.0,17.3,0,0,2781.3
signoff-8,943c710,merlot_aoi,signed off: PASS,33.1,0.0,8.8,107,0,33240.9
flow-7,c583221,merlot_aoi,routed,71.8,0.0,2.1,107,0,33240.9
signoff-9,c583221,merlot_aoi,signed off: PASS,33.1,0.0,8.8,107,0,33240.9
signoff-9,0e6eaa7 (margins 40/15),merlot_aoi,signed off: FAIL (record only),35.8,0.0,9.0,,0,33240.9
signoff-10,9aa562f (margins 40/35),merlot_aoi,signed off: PASS,46.3,0.0,13.2,,0,33240.9
grt-1,001a2cd,merlot_aoi,routed,57.6,0.0,-12.3,51,0,33240.9
grt-2,e149cc0,merlot_aoi,routed,63.6,0.0,-1.9,4,0,33240.9
grt-3,e149cc0 trial,merlot_aoi,routed,43.2,0.0,-16.9,10,0,33240.9
grt-4,e149cc0 trial,merlot_aoi,routed,56.3,0.0,7.1,12,0,33240.9
grt-5,e149cc0 trial,merlot_aoi,routed,57.6,0.0,0.1,18,0,33240.9
grt-6,e149cc0 trial,merlot_aoi,routed,57.6,0.0,-10.7,11,0,33240.9
grt-7,e149cc0 trial,merlot_aoi,routed,57.6,0.0,-3.1,34,0,33240.9
grt-8,308f998,merlot_aoi,routed,57.6,0.0,-3.1,34,0,33240.9
flow-8,d56914d,merlot_aoi,routed,44.6,0.0,14.1,,0,33240.9
signoff-11,d56914d,thin_tile,signed off: PASS,42.5,0.0,17.4,0,0,2781.3
flow-9,88c04cb,merlot_aoi,routed,39.5,0.0,13.9,31,0,33240.9
signoff-12,88c04cb,merlot_aoi,signed off: FAIL (record only),50.0,0.0,13.1,31,0,33240.9
signoff-13,5e7a653 clean,thin_tile,signed off: PASS,42.5,0.0,17.4,0,0,2781.3
signoff-14,5e7a653 clean,merlot_aoi,signed off: PASS,50.0,0.0,13.1,30,0,33240.9
signoff-15,9b993ac clean (release 1.0),thin_tile,signed off: PASS,42.5,0.0,17.4,0,0,2781.3
signoff-16,9b993ac clean (release 1.0),merlot_aoi,signed off: PASS,50.0,0.0,13.1,30,0,33240.9
signoff-17,babc2d6 (ECO),thin_tile_eco,signed off: PASS,37.0,0.0,17.4,0,0,2781.3
signoff-18,babc2d6 (ECO),merlot_aoi_eco,signed off: PASS,50.0,0.0,13.1,30,0,33240.9
signoff-19,0c01dab clean (release 1.1),thin_tile,signed off: PASS,42.5,0.0,17.4,0,0,2781.3
signoff-20,0c01dab clean (release 1.1),merlot_aoi,signed off: PASS,50.0,0.0,13.1,30,0,33240.9
signoff-21,0c01dab clean (release 1.1),thin_tile_eco,signed off: PASS,37.0,0.0,17.4,0,0,2781.3
signoff-22,0c01dab clean (release 1.1),merlot_aoi_eco,signed off: PASS,50.0,0.0,13.1,30,0,33240.9
signoff-23,64e97a1 (release 1.2 development),thin_tile,signed off: PASS,31.6,0.0,14.9,0,0,2781.3
signoff-24,1deb658 (release 1.2 development),merlot_aoi,signed off: PASS,53.2,0.0,13.5,20,0,33240.9
signoff-25,d53399d (release 1.2 development),merlot_aoi,signed off: PASS,41.9,0.0,12.0,31,0,33240.9
signoff-26,ad8799d (release 1.2 development),merlot_aoi,signed off: PASS,54.0,0.0,13.6,16,0,33240.9
signoff-27,38aa1e7 (release 1.2 development),merlot_aoi,signed off: PASS,40.7,0.0,12.6,32,0,33240.9
signoff-28,8f96d95 clean (release 1.2),thin_tile,signed off: PASS,31.6,0.0,14.9,0,0,2781.3
signoff-29,8f96d95 clean (release 1.2),merlot_aoi,signed off: PASS,40.7,0.0,12.6,32,0,33240.9
grt-9,5eac34e trial (tree nodes not kept),merlot_aoi,global route,,,,720,,33240.9
grt-10,5eac34e trial (density 0.60),merlot_aoi,global route,,,,3,,33240.9
grt-11,5eac34e trial (slots folded along the spine),merlot_aoi,global route,,,,11,,33240.9
grt-12,8941040,merlot_aoi,global route,,,,0,,33240.9
grt-13,dda2b02 trial (release 1.2 RTL at density 0.50),merlot_aoi,global route,,,,32,,33240.9
signoff-30,8941040 (release 1.3 development),merlot_aoi,signed off: FAIL (levels; power goal; record),47.7,0.0,13.4,0,0,33240.9
signoff-31,fd7e73c (release 1.3 development),merlot_aoi,signed off: FAIL (levels; power goal 33.07 mW),16.9,0.0,12.8,0,0,33240.9
power-1,fd7e73c trial (position-side gate),merlot_aoi,power and slack only: 32.94 mW,26.9,0.0,13.1,0,,33240.9
power-2,fd7e73c trial (density 0.60),merlot_aoi,power and slack only: 32.98 mW,50.8,0.0,14.8,1,,33240.9
signoff-32,bc392ce (release 1.3 development),merlot_aoi,signed off: FAIL (levels); OPEN power goal,47.7,0.0,13.4,0,0,33240.9
signoff-33,49eddf6 clean (release 1.3),thin_tile,signed off: PASS,31.6,0.0,14.9,0,0,2781.3
signoff-34,49eddf6 clean (release 1.3),merlot_aoi,signed off: OPEN (power goal),47.7,0.0,13.4,0,0,33240.9
power-3,11f98ab trial (combinational terms at level 3; tile views from the flow's extraction),merlot_aoi,power and slack only: 30.87 mW,-12.5,-32.8,13.7,4,,33240.9
power-4,da98a3a trial (registered terms at level 3; tile views from the flow's extraction),merlot_aoi,power and slack only: 31.06 mW,30.4,0.0,13.6,21,,33240.9
power-5,11f98ab trial (combinational terms at level 4; tile views from the flow's extraction),merlot_aoi,power and slack only: 31.00 mW,11.3,0.0,13.8,11,,33240.9
grt-14,da98a3a trial (registered terms at level 4; tile views from the flow's extraction),merlot_aoi,global route,,,,17,,33240.9
grt-15,da98a3a trial (registered terms at level 3 with a routing aim of 0.9; tile views from the flow's extraction),merlot_aoi,global route,,,,16,,33240.9
grt-16,da98a3a trial (registered terms at level 4 with a routing aim of 0.9; tile views from the flow's extraction),merlot_aoi,global route,,,,1,,33240.9
power-6,eca7415 trial (release 1.3 RTL on the same flow),merlot_aoi,power and slack only: 33.42 mW,47.7,0.0,13.4,0,,33240.9
power-7,11f98ab trial (combinational terms at level 3),merlot_aoi,power and slack only: 30.91 mW,25.1,0.0,14.3,4,,33240.9
power-8,11f98ab trial (combinational terms at level 4),merlot_aoi,power and slack only: 31.18 mW,21.3,0.0,14.2,14,,33240.9
power-9,da98a3a trial (registered terms at level 3),merlot_aoi,power and slack only: 31.25 mW,15.9,0.0,13.4,8,,33240.9
power-10,da98a3a trial (registered terms at level 4),merlot_aoi,power and slack only: 31.14 mW,37.7,0.0,13.3,20,,33240.9
power-11,da98a3a trial (registered terms at level 3 with a routing aim of 0.9),merlot_aoi,power and slack only: 31.37 mW,25.9,0.0,14.2,11,,33240.9
power-12,da98a3a trial (registered terms at level 4 with a routing aim of 0.9),merlot_aoi,power and slack only: 31.29 mW,32.1,0.0,13.4,13,,33240.9
power-13,da98a3a trial (level 4 with a routing aim of 0.9 and swelling coefficient 4),merlot_aoi,power and slack only: 31.16 mW,9.4,0.0,13.6,12,,33240.9
power-14,da98a3a trial (level 4 with the subtree nodes padded by two sites),merlot_aoi,power and slack only: 31.22 mW,50.7,0.0,14.4,14,,33240.9
power-15,da98a3a trial (level 4 with the subtree nodes padded and a routing aim of 0.9),merlot_aoi,power and slack only: 31.16 mW,16.8,0.0,14.0,20,,33240.9
power-16,da98a3a trial (level 4 with the subtree nodes and the slot flops padded),merlot_aoi,power and slack only: 31.32 mW,58.3,0.0,13.0,15,,33240.9
signoff-35,4fe2c0f (release 1.4 development),merlot_aoi,signed off: FAIL (levels),37.7,0.0,13.3,20,0,33240.9
signoff-36,0ea3109 clean (release 1.4),thin_tile,signed off: PASS,31.6,0.0,14.9,0,0,2781.3
signoff-37,0ea3109 clean (release 1.4),merlot_aoi,signed off: PASS,37.7,0.0,13.3,20,0,33240.9
signoff-38,80ec5c5 clean (release 1.4),thin_tile,signed off: PASS,31.6,0.0,14.9,0,0,2781.3
signoff-39,80ec5c5 clean (release 1.4),merlot_aoi,signed off: PASS,37.7,0.0,13.3,20,0,33240.9
power-17,d96e7f8 trial (one stack in four at 5.4 um; named clock cells),merlot_aoi,power IR slack and goals only: 31.136 mW,27.8,0.0,13.5,1,,33240.9
power-18,d96e7f8 trial (power-17 at 8 threads; same layout),merlot_aoi,power IR slack and goals only: 31.136 mW,27.8,0.0,13.5,1,,33240.9
power-19,d96e7f8 trial (one stack in five at 2.7 um; named clock cells),merlot_aoi,power IR slack and goals only: 31.178 mW,6.8,0.0,13.8,1,,33240.9
power-20,d96e7f8 trial (power-19 with PNR_SEED=2 in the environment; same layout),merlot_aoi,power IR slack and goals only: 31.178 mW,6.8,0.0,13.8,1,,33240.9
power-21,d386812 trial (power-19 with each tile's relay and the ingest beside their pins),merlot_aoi,power IR slack and goals only: 31.457 mW,18.5,0.0,14.1,1,,33240.9
power-22,d386812 trial (power-19 with entry_valid flops and ingest gates beside their pins),merlot_aoi,power IR slack and goals only: 31.087 mW,35.7,0.0,13.7,5,,33240.9
power-23,d386812 trial (power-22 with the western relays along the spine's edges),merlot_aoi,power IR slack and goals only: 31.293 mW,37.4,0.0,13.5,1,,33240.9
power-24,d386812 trial (power-23 with the eastern feeders' strip registers beside their tiles),merlot_aoi,power IR slack and goals only: 31.366 mW,0.8,0.0,14.2,4,,33240.9
power-25,d386812 trial (power-23 at placement seed 2),merlot_aoi,power IR slack and goals only: 31.300 mW,16.5,0.0,11.4,0,,33240.9
power-26,d386812 trial (power-22 at placement seed 2),merlot_aoi,power IR slack and goals only: 31.747 mW,53.8,0.0,14.2,0,,33240.9
power-27,d386812 trial (power-23 at placement seed 3),merlot_aoi,power IR slack and goals only: 31.406 mW,21.9,0.0,14.1,2,,33240.9
power-28,d386812 trial (power-23 at placement seed 4),merlot_aoi,power IR slack and goals only: 31.622 mW,26.7,0.0,13.5,2,,33240.9
power-29,d386812 trial (power-22 with the fill slot's clock delayed after the tree),merlot_aoi,power IR slack and goals only: 31.140 mW,46.4,0.0,14.4,10,,33240.9
power-30,d386812 trial (power-29 at placement seed 2),merlot_aoi,power IR slack and goals only: 31.329 mW,19.3,0.0,13.9,1,,33240.9
power-31,d386812 trial (power-22 with a hold repair margin of 5 ps; placement seed 1),merlot_aoi,first global route (stopped on a full disk),,,,9,,33240.9
power-32,d386812 trial (power-22 with a hold repair margin of 5 ps; placement seed 2),merlot_aoi,first global route (stopped on a full disk),,,,2,,33240.9
power-33,d386812 trial (power-22 with a hold repair margin of 5 ps; placement seed 3),merlot_aoi,first global route (stopped on a full disk),,,,3,,33240.9
signoff-40,3dcd1a1 clean (release 1.5),thin_tile,signed off: PASS,31.6,0.0,14.9,0,0,2781.3
signoff-41,3dcd1a1 clean (release 1.5),merlot_aoi,signed off: PASS,35.7,0.0,13.7,5,0,33240.9
merge-1,d3e0455 trial (record groups in bands at half density),merlot_aoi,routed,40.8,0.0,13.6,1,,33240.9
merge-2,d3e0455 trial (merge-1 with column 1's band ending at x = 106 um),merlot_aoi,routed,71.9,0.0,13.3,2,,33240.9
merge-3,d3e0455 trial (merge-1 with a delay buffer before each tile's clock pin),merlot_aoi,routed,59.1,0.0,12.8,2,,33240.9
merge-4,5962e27 trial (merge-3 with the kept record bus),merlot_aoi,routed,61.3,0.0,14.3,1,,33240.9
merge-5,5962e27 trial (merge-4; placement seed 2),merlot_aoi,routed,65.1,0.0,13.9,0,,33240.9
merge-6,61c5108 trial (merge-4 with the fill slot's clock delayed),merlot_aoi,routed,70.5,0.0,13.6,2,,33240.9
merge-7,61c5108 trial (merge-6; placement seed 2),merlot_aoi,routed,67.6,0.0,13.3,1,,33240.9
merge-8,19ea91c trial (merge-6 with bands filled to 70%),merlot_aoi,routed,86.3,0.0,14.5,1,,33240.9
merge-9,19ea91c trial (merge-8; placement seed 2),merlot_aoi,routed,58.6,0.0,14.0,0,,33240.9
merge-10,4ce6dc5 trial (merge-8 with bands released after global placement; kept),merlot_aoi,routed,45.6,0.0,11.2,0,,33240.9
merge-11,4ce6dc5 trial (merge-10; placement seed 2),merlot_aoi,routed,43.5,0.0,14.1,0,,33240.9
signoff-42,334ecf9 clean (release 1.6),thin_tile,signed off: PASS,31.6,0.0,14.9,0,0,2781.3
signoff-43,334ecf9 clean (release 1.6),merlot_aoi,signed off: PASS,45.6,0.0,11.2,0,0,33240.9
t17-1,e92f313 trial (spares after global placement; reset tree rebuilt after timing-driven placement),merlot_aoi,routed,11.1,0.0,10.7,1,,33240.9
t17-2,e92f313 trial (t17-1; placement seed 2),merlot_aoi,routed,17.7,0.0,14.0,0,,33240.9
t17-3,e92f313 trial (reset tree rebuilt on the quick placement),merlot_aoi,routed,24.4,0.0,10.9,0,,33240.9
t17-4,e92f313 trial (t17-3; placement seed 2),merlot_aoi,routed,,,,1,,33240.9
t17-5,e92f313 trial (t17-3 with spares after detailed placement),merlot_aoi,routed,81.5,0.0,13.9,0,,33240.9
t17-6,e92f313 trial (t17-5; placement seed 2),merlot_aoi,routed,26.7,0.0,12.2,0,,33240.9
t17-7,f5baaba trial (t17-5 with setup repaired with scan_en low; placement seed 2),merlot_aoi,routed,37.9,0.0,12.2,0,,33240.9
t17-8,f5baaba trial (t17-7 with alternating spare rows),merlot_aoi,routed,,,,1,,33240.9
t17-9,f5baaba trial (t17-8; placement seed 2),merlot_aoi,routed,,,,0,,33240.9
t17-10,f5baaba trial (t17-8 with the trunk 16 rows above the south edge),merlot_aoi,routed,,,,2,,33240.9
t17-11,f5baaba trial (t17-10; placement seed 2),merlot_aoi,routed,,,,0,,33240.9
t17-12,f5baaba trial (t17-10 at placement density 0.45),merlot_aoi,routed,,,,1,,33240.9
t17-13,f5baaba trial (t17-12; placement seed 2),merlot_aoi,routed,,,,0,,33240.9
t17-14,d20f831 trial (t17-8 at placement density 0.45),merlot_aoi,routed,34.2,0.0,13.3,0,,33240.9
t17-15,d20f831 trial (t17-14; placement seed 2),merlot_aoi,routed,49.6,0.0,13.8,0,,33240.9
t17-16,4c2027e trial (t17-14 with the kept select and term nets kept from repair),merlot_aoi,routed,34.1,0.0,12.4,0,,33240.9
t17-17,4c2027e trial (t17-16; placement seed 2),merlot_aoi,routed,57.0,0.0,14.2,0,,33240.9
signoff-44,d20f831 clean (own check of the selections failed),thin_tile,signed off: PASS,24.9,0.0,15.0,0,0,2781.3
signoff-45,d20f831 clean (own check of the selections failed),merlot_aoi,signed off: PASS,35.2,0.0,14.0,0,0,33240.9
signoff-46,4c2027e clean (release 1.7),thin_tile,signed off: PASS,24.9,0.0,15.0,0,0,2781.3
signoff-47,4c2027e clean (release 1.7),merlot_aoi,signed off: PASS,34.1,0.0,12.4,0,0,33240.9
signoff-48,4c2027e clean (first ECO; tile 5's rec_ready 4.2 ps over the tile's budget),merlot_aoi_eco,signed off: PASS,34.1,0.0,12.4,0,0,33240.9
t18-1,4c2027e build with 61e1666's ECO script (ECO_MEND_TILES=5),merlot_aoi_eco,ECO routed,32.6,0.0,13.1,,0,33240.9
t18-2,4c2027e build with 61e1666's ECO script (ECO_MEND_TILES=2 5 6; tile 2 lost 2.0 ps),merlot_aoi_eco,ECO routed,32.6,0.0,13.1,,0,33240.9
t18-3,4c2027e build with 61e1666's ECO script (ECO_MEND_TILES=5 6),merlot_aoi_eco,signed off: PASS,34.1,0.0,12.4,0,0,33240.9
signoff-49,61e1666 clean (release 1.7 again; layouts equal to 4c2027e's),thin_tile,signed off: PASS,24.9,0.0,15.0,0,0,2781.3
signoff-50,61e1666 clean (release 1.7 again; layouts equal to 4c2027e's),merlot_aoi,signed off: PASS,34.1,0.0,12.4,0,0,33240.9
signoff-51,61e1666 clean (release 1.7.1),merlot_aoi_eco,signed off: PASS,34.1,0.0,12.4,0,0,33240.9
t19-1,a97993b's RTL trial (spine rail stacks one in five on VDD and VSS; flow setup),merlot_aoi,routed,38.3,0.0,,0,,33240.9
t19-2,a97993b's RTL trial (one in four on both),merlot_aoi,routed,,,,1,,33240.9
t19-3,a97993b's RTL trial (one in five on VDD and one in four on VSS; flow setup),merlot_aoi,routed,56.6,0.0,,0,,33240.9
t19-4,a97993b's RTL trial (t19-3; placement seed 2; sign-off slack),merlot_aoi,routed,50.5,0.0,14.1,0,,33240.9
signoff-52,a97993b clean (not a release),thin_tile,signed off: PASS,11.2,0.0,17.5,0,0,2781.3
signoff-53,a97993b clean (not a release; setup +30.1 ps and power 42.445 mW miss the goals),merlot_aoi,signed off: FAIL,30.1,0.0,14.1,1,0,33240.9
t20-0,a97993b trial at 4 threads (the base of the power trials; 42.34 mW),merlot_aoi,routed,36.4,0.0,14.4,0,,33240.9
t20-1,a97993b trial at 4 threads (repairs spend slack for area and power; 42.57 mW),merlot_aoi,routed,15.0,0.0,13.8,,,33240.9
t20-2,a97993b trial at 4 threads (placement and repairs price the port activity of the sustained run; 42.34 mW),merlot_aoi,routed,12.7,0.0,,,,33240.9
t21-1,b8a2f64's RTL without the tags' gates; trial at 4 threads (41.80 mW),merlot_aoi,routed,61.2,0.0,,0,,33240.9
t21-2,b8a2f64's RTL trial at 4 threads (41.69 mW),merlot_aoi,routed,37.2,0.0,12.8,1,,33240.9
signoff-54,1e1a87f clean (release 1.8),thin_tile,signed off: PASS,11.2,0.0,17.5,0,0,2781.3
signoff-55,1e1a87f clean (release 1.8),merlot_aoi,signed off: PASS,44.2,0.0,10.0,1,0,33240.9
t22-1,1e1a87f trial (the release's top again; flow setup),merlot_aoi,routed,40.9,0.0,10.6,1,,33240.9
t22-2,1e1a87f trial (one stack in five on VSS; flow setup),merlot_aoi,routed,21.2,0.0,14.1,1,,33240.9
t22-3,1e1a87f trial (placement seed 2; sign-off slack; 41.585 mW),merlot_aoi,routed,36.1,0.0,14.2,0,,33240.9
t23-1,ccd8728 trial (the mended merge on release 1.8's tile views; sign-off slack; 41.729 mW),merlot_aoi,routed,37.0,0.0,14.2,0,,33240.9
t23-2,ccd8728 trial (t23-1 with the top's spares fixed once legal; spares' reach 14.55 um; VDD drop at peak 1.38% misses the top's 1.0%; 41.635 mW),merlot_aoi,routed,42.4,0.0,13.9,0,,33240.9
signoff-56,d557c7d clean (stopped: the tile's lock check failed on the changed testbench file),thin_tile,signed off: FAIL (lock),11.2,0.0,17.5,0,0,2781.3
signoff-57,7681e11 clean (release 1.9),thin_tile,signed off: PASS,11.2,0.0,17.5,0,0,2781.3
signoff-58,7681e11 clean (release 1.9),merlot_aoi,signed off: PASS,37.0,0.0,14.2,0,0,33240.9
