run,date_utc,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
first_placement_default_halo,2026-12-20 16:37,pitaya_engine,global placement,-40.0,-1858,,,,,8 lanes; platform's 10 um macro halo
first_placement_default_halo,2026-12-20 16:37,pitaya_linebuf,global placement,40.3,0,,,,,8 lanes
first_placement_default_halo,2026-12-20 16:37,pitaya_top,global placement,-2570.7,-1107652,,,,,port buffers spread across the die by the halo blockages
first_placement_keepout_halo,2026-12-20 16:39,pitaya_engine,global placement,-1.5,-2.9,,,,,halo set to the keep-outs
first_placement_keepout_halo,2026-12-20 16:39,pitaya_linebuf,global placement,43.0,0,,,,,
first_placement_keepout_halo,2026-12-20 16:39,pitaya_top,global placement,-201.0,-8985,,,,,
first_placement_strip,2026-12-20 16:43,pitaya_top,global placement,-158.3,-3012,,,,,port cells moved into the west strip
first_placement_final,2026-12-20 16:53,pitaya_engine,global placement,20.3,0,,,,,8 lanes; 52.2% utilisation
first_placement_final,2026-12-20 16:53,pitaya_linebuf,global placement,43.0,0,,,,,46.6% utilisation
first_placement_final,2026-12-20 16:53,pitaya_top,global placement,-157.3,-2489,,,,,RTL paths: AXI ready gating, merge counters, rec valid to gate enable
top_timing_rtl_before,2026-12-20 17:14,pitaya_top,global placement,-692.5,-1963,,,,,6 lanes; before the top's RTL timing changes
top_timing_rtl_after,2026-12-20 17:47,pitaya_engine,global placement,13.1,0,,,,,6 lanes; 51% utilisation; 31166 placed cells
top_timing_rtl_after,2026-12-20 17:47,pitaya_linebuf,global placement,40.0,0,,,,,47% utilisation; 3639 placed cells
top_timing_rtl_after,2026-12-20 17:47,pitaya_top,global placement,58.0,0,,,,,81% of the core with partitions; 16083 own placed cells; total placed 144386
