Runs
====

Each run starts from the committed files. Slack is setup slack at SS in the func mode, with ideal clocks
until the clock tree is built. Hold is the worst of SS and FF. Area is the standard-cell and macro area over the core.

====  =======  ========  =========  =======  ========  =======  ====================  ===========================
run   reached  WNS (ps)  TNS (ps)   hold     overflow  DRC      area                  record
====  =======  ========  =========  =======  ========  =======  ====================  ===========================
001   synth    not run   not run    not run  not run   not run  53,966 cells          ``001_first_synthesis.rst``
002   place    -15.2     -850.7     not run  not run   not run  54,530 cells, 54.8%   ``002_place.rst``
003   cts      -5.8      -18.6      -9.9     not run   not run  62,234 cells, 56.8%   ``003_cts_route.rst``
003   route    -109.1    -4,474.1   -23.0    0         221      62,996 cells, 57.0%   ``003_cts_route.rst``
003   final    -116.3    -8,175.7   -48.2    0         221      62,996 cells, 57.0%   ``003_cts_route.rst``
004   cts      -14.0     -41.0      -68.9    not run   not run  54,664 placed, 54.8%  ``004_005_tree_hold.rst``
005   place    +6.1      0          not run  not run   not run  54,923 cells, 54.9%   ``004_005_tree_hold.rst``
005   cts      -12.2     -90.0      -68.9    not run   not run  57%                   ``004_005_tree_hold.rst``
005   grt      -265.7    -48,650.8  -56.0    0         not run  crashed               ``004_005_tree_hold.rst``
006   cts      -12.3     -90.0      -24.2    not run   not run  57%                   ``006_first_signoff.rst``
006   grt      -149.8    -31,235.0  -76.7    0         not run  18.8% of resources    ``006_first_signoff.rst``
006   final    -166.4    -37,414.0  -70.7    0         50       64,907 cells, 57.5%   ``006_first_signoff.rst``
007   place    +14.9     0          not run  not run   not run  54,918 cells, 54.9%   ``007_008_tree.rst``
007   cts      -9.7      -16.7      +7.9     not run   not run  no database written   ``007_008_tree.rst``
008   place    +23.9     0          not run  not run   not run  54,875 cells, 54.8%   ``007_008_tree.rst``
008   cts      +5.1      0          +3.8     not run   not run  56.6% placed          ``007_008_tree.rst``
008   grt      -912.8    -962,955   -528.8   not read  not run  stopped               ``007_008_tree.rst``
009   place    +5.3      0          not run  not run   not run  54,897 cells, 54.8%   ``009_012_tree_channels.rst``
009   cts      +15.6     0          +4.9     not run   not run  3,316 hold buffers    ``009_012_tree_channels.rst``
009   grt      -1,033.5  -165,234   -234.7   0         not run  stopped in repair     ``009_012_tree_channels.rst``
010   cts      -121.0    -11,624    -106.7   not run   not run  stopped in repair     ``009_012_tree_channels.rst``
011   place    +14.3     0          not run  not run   not run  55,051 cells, 54.8%   ``009_012_tree_channels.rst``
011   cts      -3.4      -6.4       +9.1     not run   not run  skew 78.1 ps          ``009_012_tree_channels.rst``
011   grt      -209.2    -46,641.9  -27.5    0         not run  stopped in repair     ``009_012_tree_channels.rst``
012   cts      +5.3      0          +9.1     not run   not run  skew 77.1 ps          ``009_012_tree_channels.rst``
012   grt      -192.5    -38,142.4  -22.3    0         not run  no setup repair       ``009_012_tree_channels.rst``
012b  grt      -101.3    -4,442.3   -22.6    0         not run  setup repair          ``009_012_tree_channels.rst``
012b  final    -119.9    -5,064.3   -15.7    0         0        SIGNOFF FAIL          ``009_012_tree_channels.rst``
013   place    +14.3     0          not run  not run   not run  55,051 cells, 54.8%   ``013_clean_run.rst``
013   cts      -8.4      -13.2      +9.0     not run   not run  mean 352.6 ps         ``013_clean_run.rst``
013   grt      -139.0    -8,445.4   -19.1    0         not run  after legalizing      ``013_clean_run.rst``
013   route    -146.9    -11,348.7  -13.9    0         0        extracted             ``013_clean_run.rst``
013   eco      -59.6     -798.2     +7.3     0         15,812   round 1 not kept      ``013_clean_run.rst``
013b  final    -50.3     -774.0     +4.0     0         0        SIGNOFF FAIL          ``013_clean_run.rst``
014   place    +14.3     0          not run  not run   not run  55,051 cells, 54.8%   ``014_015_release_attempt.rst``
014   cts      -8.4      -13.2      +9.0     not run   not run  mean 352.6 ps         ``014_015_release_attempt.rst``
014   grt      -213.4    -30,323.3  +10.0    0         not run  stopped here          ``014_015_release_attempt.rst``
015   place    +23.0     0          not run  not run   not run  55,601 cells, 55.1%   ``014_015_release_attempt.rst``
015   cts      -2.9      -5.4       +7.4     not run   not run  38 leaves split       ``014_015_release_attempt.rst``
015   grt      -164.1    -9,805.1   -28.1    0         not run  wires to 100 um       ``014_015_release_attempt.rst``
016   place    not run   not run    not run  not run   not run  DPL-0036, 163 cells   ``014_015_release_attempt.rst``
017   place    +14.3     0          not run  not run   not run  55,051 cells, 54.8%   ``017_018_release.rst``
017   cts      -4.8      -4.8       +8.9     not run   not run  38 leaves split       ``017_018_release.rst``
017   grt      -149.5    -1,016.9   not run  not run   not run  stopped: hold repair  ``017_018_release.rst``
018   place    +14.3     0          not run  not run   not run  55,051 cells, 54.8%   ``017_018_release.rst``
018   cts      -4.8      -4.8       +8.9     not run   not run  38 leaves split       ``017_018_release.rst``
018   grt      -0.9      -1.2       +5.2     0         not run  no reserve on M5-M7   ``017_018_release.rst``
018   route    -5.8      -24.5      -19.7    0         1        extracted             ``017_018_release.rst``
018   eco      +12.6     0          +3.9     0         0        round 1, 0 misses     ``017_018_release.rst``
018   final    +12.6     0          +3.9     0         0        5 stale pending rows  ``017_018_release.rst``
018   release  +12.6     0          +3.9     0         0        SIGNOFF PASS          ``017_018_release.rst``
019   place    -24.7     -151.5     not run  not run   not run  56,034 cells, 55.1%   ``019_release_1_1.rst``
019   cts      -14.4     -52.7      +11.7    not run   not run  992 spares            ``019_release_1_1.rst``
019   grt      +11.5     0          +0.8     0         not run  two copies equal      ``019_release_1_1.rst``
019   route    -21.0     -42.5      -17.4    0         107      extracted             ``019_release_1_1.rst``
019   eco      -4.3      -4.3       +5.3     0         156      round 1 not kept      ``019_release_1_1.rst``
020   place    -24.7     -151.5     not run  not run   not run  56,034 cells, 55.1%   ``020_release_run.rst``
020   cts      -14.4     -52.7      +11.7    not run   not run  DEF as run 019        ``020_release_run.rst``
020   grt      +11.5     0          +0.8     0         not run  DEF as run 019        ``020_release_run.rst``
020   route    -21.0     -45.1      -18.1    0         8        extracted, 20 passes  ``020_release_run.rst``
020   eco      -3.2      -3.2       +7.0     0         2        round 1, 2 clk slews  ``020_release_run.rst``
021   place    -24.7     -151.5     not run  not run   not run  56,034 cells, 55.1%   ``021_release_run.rst``
021   cts      -14.4     -52.7      +11.7    not run   not run  as run 020            ``021_release_run.rst``
021   grt      +2.2      0          +8.5     0         not run  two copies equal      ``021_release_run.rst``
021   route    -12.0     -12.0      -15.2    0         1        extracted, 20 passes  ``021_release_run.rst``
021   eco      +10.8     0          -5.7     0         0        round 1, 2 FF holds   ``021_release_run.rst``
021   eco      +20.4     0          +8.9     0         0        round 2, 0 misses     ``021_release_run.rst``
021   final    +17.5     0          +8.9     0         0        SIGNOFF PASS          ``021_release_run.rst``
021   release  +17.5     0          +8.9     0         0        SIGNOFF PASS          ``021_release_run.rst``
022   place    -24.7     -151.5     not run  not run   not run  second build of 1.1   ``022_release_1_2_development.rst``
022   cts      -14.4     -52.7      +11.7    not run   not run  run 021's digest      ``022_release_1_2_development.rst``
022   grt      +2.2      0          +8.5     0         not run  run 021's digest      ``022_release_1_2_development.rst``
022   patch    +17.2     0          +8.6     0         3        24 nets, 3 corners    ``022_release_1_2_development.rst``
022   final    +17.2     0          +8.5     0         0        SIGNOFF PASS          ``022_release_1_2_development.rst``
023   place    -24.7     -151.5     not run  not run   not run  run 021's digest      ``023_release_1_2.rst``
023   cts      -14.4     -52.7      +11.7    not run   not run  run 021's digest      ``023_release_1_2.rst``
023   grt      +2.2      0          +8.5     0         not run  run 021's digest      ``023_release_1_2.rst``
023   route    -12.0     -12.0      -15.2    0         1        run 021's digest      ``023_release_1_2.rst``
023   eco      +20.4     0          +8.9     0         0        round 2, 0 misses     ``023_release_1_2.rst``
023   final    +20.4     0          +2.2     0         0        base, final report    ``023_release_1_2.rst``
023   patch    +17.2     0          +8.5     0         0        24 nets, 3 then 0     ``023_release_1_2.rst``
023   release  +17.2     0          +8.5     0         0        SIGNOFF PASS          ``023_release_1_2.rst``
025   place    +19.1     0          not run  not run   not run  48,511 cells, 53.6%   ``025_release_1_3_development.rst``
025   cts      +10.0     0          +11.3    not run   not run  vt, 57% (r12: -14.4)  ``025_release_1_3_development.rst``
025   grt      -16.4     -29.2      -3.9     0         not run  vt, 708,065 um        ``025_release_1_3_development.rst``
025   route    -51.7     -420.8     -5.6     0         0        vt, extracted         ``025_release_1_3_development.rst``
025   eco      +1.9      0          +1.6     0         0        vt, one round         ``025_release_1_3_development.rst``
025   final    +1.9      0          +1.6     0         0        vt, sign-off slack    ``025_release_1_3_development.rst``
026   route    -12.0     -12.0      -15.2    0         1        round 0 as run 023    ``026_release_1_2_1.rst``
026   eco      +20.4     0          +8.9     0         0        round 2, as run 023   ``026_release_1_2_1.rst``
026   patch    +17.2     0          +8.5     0         0        24 nets, as run 023   ``026_release_1_2_1.rst``
026   signoff  +17.2     0          +8.5     0         0        SIGNOFF PASS, 1.2.1   ``026_release_1_2_1.rst``
====  =======  ========  =========  =======  ========  =======  ====================  ===========================
