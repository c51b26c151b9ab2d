# Cells of the base that the ECO removed with the old next-state cones.
# Written by scripts/eco_removed.py (make eco_except) from the ECO stage's
# report; do not edit by hand.
[frozen]
except = [
  'rebuffer10824',
  'rebuffer10973',
  'rebuffer1524',
  'rebuffer1525',
  'rebuffer3502',
  'rebuffer3513',
  'rebuffer4767',
  'rebuffer5169',
  'rebuffer5170',
  'rebuffer7510',
  'rebuffer8096',
  'rebuffer9280',
  'rebuffer9306',
  'remap11073',
  'remap11123',
  'remap11124',
  'remap11395',
  'remap11396',
  'remap11397',
  'remap11694',
  'remap11715',
  'remap11716',
  'remap11737',
  'remap11738',
  'remap11745',
  'remap11746',
  'remap11747',
  'remap11748',
  'u_bridge\/_0996_',
  'u_bridge\/_1045_',
  'u_bridge\/_1046_',
  'u_bridge\/_1047_',
  'u_bridge\/_1048_',
  'u_bridge\/_1049_',
  'u_bridge\/_1050_',
  'u_bridge\/_1051_',
  'u_bridge\/_1052_',
  'u_bridge\/_1053_',
  'u_bridge\/_1227_',
  'u_bridge\/_1236_',
  'u_bridge\/_1241_',
  'u_bridge\/_1242_',
  'u_bridge\/_1243_',
  'u_bridge\/_1244_',
  'u_bridge\/_1348_',
  'u_bridge\/_1349_',
  'u_bridge\/_1350_',
  'u_corr_out\/_1653_',
  'u_corr_out\/_1654_',
  'u_corr_out\/_1655_',
  'u_corr_out\/_1656_',
  'u_corr_out\/_1657_',
  'u_corr_out\/_1658_',
  'u_corr_out\/_1659_',
  'u_corr_out\/_1660_',
  'u_corr_out\/_1661_',
  'u_corr_out\/_1662_',
  'u_corr_out\/_1663_',
  'u_corr_out\/_1664_',
  'u_corr_out\/_1665_',
  'u_corr_out\/_1666_',
  'u_corr_out\/_1667_',
  'u_corr_out\/_1668_',
  'u_corr_out\/_1669_',
  'u_corr_out\/_1670_',
  'u_corr_out\/_1671_',
  'u_corr_out\/_1672_',
  'u_corr_out\/_1673_',
  'u_corr_out\/_1674_',
  'u_corr_out\/_1675_',
  'u_corr_out\/_1676_',
  'u_corr_out\/_1677_',
  'u_corr_out\/_1940_',
  'u_corr_out\/_1941_',
  'u_corr_out\/_1942_',
  'u_corr_out\/_1943_',
  'u_corr_out\/_1944_',
  'u_corr_out\/_1945_',
  'u_corr_out\/_1946_',
  'u_corr_out\/_1947_',
  'u_corr_out\/_1949_',
  'u_corr_out\/_1950_',
  'u_corr_out\/_1951_',
  'u_corr_out\/_1952_',
  'u_corr_out\/_1953_',
  'u_corr_out\/_1954_',
  'u_corr_out\/_1955_',
  'u_corr_out\/_1956_',
  'u_corr_out\/_1957_',
  'u_corr_out\/_1958_',
  'u_corr_out\/_1959_',
  'u_corr_out\/_1960_',
  'u_corr_out\/_1961_',
  'u_corr_out\/_1962_',
  'u_corr_out\/_1964_',
  'u_corr_out\/_1965_',
  'u_corr_out\/_1974_',
  'u_corr_out\/_1975_',
  'u_corr_out\/_1976_',
  'u_corr_out\/_1977_',
  'u_corr_out\/_1978_',
  'u_corr_out\/_1979_',
  'u_corr_out\/_1980_',
  'u_corr_out\/_1981_',
  'u_corr_out\/_1982_',
  'u_corr_out\/_1983_',
  'u_corr_out\/_1984_',
  'u_corr_out\/_1985_',
  'u_corr_out\/_1991_',
  'u_corr_out\/_1997_',
  'u_corr_out\/_1998_',
  'u_corr_out\/_1999_',
  'u_corr_out\/_2000_',
  'u_corr_out\/_2001_',
  'u_corr_out\/_2002_',
  'u_corr_out\/_2003_',
  'u_corr_out\/_2004_',
  'u_corr_out\/_2005_',
  'u_corr_out\/_2006_',
  'u_corr_out\/_2007_',
  'u_corr_out\/_2008_',
  'u_corr_out\/_2009_',
  'u_corr_out\/_2010_',
  'u_corr_out\/_2011_',
  'u_corr_out\/_2012_',
  'u_corr_out\/_2015_',
  'u_corr_out\/_2016_',
  'u_corr_out\/_2017_',
  'u_corr_out\/_2018_',
  'u_corr_out\/_2019_',
  'u_corr_out\/_2020_',
  'u_corr_out\/_2021_',
  'u_corr_out\/_2022_',
  'u_corr_out\/_2023_',
  'u_corr_out\/_2024_',
  'u_corr_out\/_2025_',
  'u_corr_out\/_2026_',
  'u_corr_out\/_2027_',
  'u_corr_out\/_2028_',
  'u_corr_out\/_2029_',
  'u_corr_out\/_2030_',
  'u_corr_out\/_2031_',
  'u_corr_out\/_2032_',
  'u_corr_out\/_2033_',
  'u_corr_out\/_2034_',
  'u_corr_out\/_2035_',
  'u_corr_out\/_2037_',
  'u_corr_out\/_2038_',
  'u_corr_out\/_2039_',
  'u_corr_out\/_2040_',
  'u_corr_out\/_2041_',
  'u_corr_out\/_2042_',
  'u_corr_out\/_2043_',
  'u_corr_out\/_2044_',
  'u_corr_out\/_2045_',
  'u_corr_out\/_2046_',
  'u_corr_out\/_2047_',
  'u_corr_out\/_2048_',
  'u_corr_out\/_2049_',
  'u_corr_out\/_2050_',
  'u_corr_out\/_2052_',
  'u_corr_out\/_2054_',
  'u_corr_out\/_2055_',
  'u_corr_out\/_2056_',
  'u_corr_out\/_2057_',
  'u_corr_out\/_2058_',
  'u_corr_out\/_2059_',
  'u_corr_out\/_2060_',
  'u_corr_out\/_2061_',
  'u_corr_out\/_2062_',
  'u_corr_out\/_2063_',
  'u_corr_out\/_2064_',
  'u_corr_out\/_2065_',
  'u_corr_out\/_2067_',
  'u_corr_out\/_2068_',
  'u_corr_out\/_2069_',
  'u_corr_out\/_2070_',
  'u_corr_out\/_2071_',
  'u_corr_out\/_2072_',
  'u_corr_out\/_2073_',
  'u_corr_out\/_2074_',
  'u_corr_out\/_2075_',
  'u_corr_out\/_2076_',
  'u_corr_out\/_2077_',
  'u_corr_out\/_2078_',
  'u_corr_out\/_2079_',
  'u_corr_out\/_2080_',
  'u_corr_out\/_2081_',
  'u_corr_out\/_2082_',
  'u_corr_out\/_2083_',
  'u_corr_out\/_2084_',
  'u_corr_out\/_2085_',
  'u_corr_out\/_2086_',
  'u_corr_out\/_2143_',
  'u_corr_out\/_2144_',
  'u_corr_out\/_2145_',
  'u_corr_out\/_2146_',
  'u_corr_out\/_2147_',
  'u_corr_out\/_2148_',
  'u_corr_out\/_2149_',
  'u_corr_out\/_2313_',
  'u_corr_out\/_2316_',
  'u_corr_out\/_2319_',
  'u_corr_out\/_2320_',
  'u_corr_out\/_2321_',
  'u_corr_out\/_2322_',
  'u_corr_out\/_2323_',
  'u_corr_out\/_2324_',
  'u_corr_out\/_2325_',
  'u_corr_out\/_2326_',
  'u_corr_out\/_2327_',
  'u_corr_out\/_2328_',
  'u_corr_out\/_2329_',
  'u_corr_out\/_2330_',
  'u_corr_out\/_2331_',
  'u_corr_out\/_2332_',
  'u_corr_out\/_2333_',
  'u_corr_out\/_2334_',
  'u_corr_out\/_2335_',
  'u_corr_out\/_2336_',
  'u_corr_out\/_2337_',
  'u_corr_out\/_2338_',
  'u_corr_out\/_2432_',
  'u_corr_out\/_2433_',
  'u_corr_out\/_2710_',
  'u_corr_out\/_2711_',
  'u_corr_out\/_2712_',
  'u_corr_out\/_2713_',
  'u_corr_out\/_2714_',
  'u_corr_out\/_2716_',
  'u_corr_out\/_2717_',
  'u_corr_out\/_2718_',
  'u_corr_out\/_2719_',
  'u_corr_out\/_2720_',
  'u_corr_out\/_2721_',
  'u_corr_out\/_2722_',
  'u_corr_out\/_2723_',
  'u_corr_out\/_2724_',
  'u_corr_out\/_2725_',
  'u_corr_out\/_2726_',
  'u_corr_out\/_2727_',
  'u_corr_out\/_2728_',
  'u_corr_out\/_2729_',
  'u_corr_out\/_2730_',
  'u_corr_out\/_2731_',
  'u_corr_out\/_2732_',
  'u_corr_out\/_2734_',
  'u_corr_out\/_2735_',
  'u_corr_out\/_2736_',
  'u_corr_out\/_2737_',
  'u_corr_out\/_2738_',
  'u_corr_out\/_2739_',
  'u_corr_out\/_2740_',
  'u_corr_out\/_2741_',
  'u_corr_out\/_2742_',
  'u_corr_out\/_2743_',
  'u_corr_out\/_2744_',
  'u_corr_out\/_2745_',
  'u_corr_out\/_2746_',
  'u_corr_out\/_2747_',
  'u_corr_out\/_2748_',
  'u_corr_out\/_2749_',
  'u_corr_out\/_2750_',
  'u_corr_out\/_2751_',
  'u_corr_out\/_2752_',
  'u_corr_out\/_2753_',
  'u_corr_out\/_2794_',
  'u_corr_out\/_2795_',
  'u_corr_out\/_2796_',
  'u_corr_out\/_2797_',
  'u_corr_out\/_2798_',
  'u_corr_out\/_2799_',
  'u_corr_out\/_2800_',
  'u_corr_out\/_2801_',
  'u_corr_out\/_2802_',
  'u_corr_out\/_2856_',
  'u_corr_out\/_2857_',
  'u_corr_out\/_2858_',
  'u_corr_out\/_2859_',
  'u_corr_out\/_2860_',
  'u_corr_out\/_2861_',
  'u_corr_out\/_2862_',
  'u_corr_out\/_2863_',
  'u_corr_out\/_2864_',
  'u_corr_out\/_2881_',
  'u_corr_out\/_2882_',
  'u_corr_out\/_2883_',
  'u_corr_out\/_2884_',
  'u_corr_out\/_2885_',
  'u_corr_out\/_2886_',
  'u_corr_out\/_2887_',
  'u_corr_out\/_2888_',
  'u_corr_out\/_2889_',
  'u_corr_out\/_2890_',
  'u_corr_out\/_2891_',
  'u_corr_out\/_2892_',
  'u_corr_out\/_2893_',
  'u_corr_out\/_2895_',
  'u_corr_out\/_2896_',
  'u_corr_out\/_2897_',
  'u_corr_out\/_2898_',
  'u_corr_out\/_2900_',
  'u_corr_out\/_2901_',
  'u_corr_out\/_2902_',
  'u_corr_out\/_2903_',
  'u_corr_out\/_2904_',
  'u_corr_out\/_2905_',
  'u_corr_out\/_2906_',
  'u_corr_out\/_2907_',
  'u_corr_out\/_2908_',
  'u_corr_out\/_2909_',
  'u_corr_out\/_2910_',
  'u_corr_out\/_2911_',
  'u_corr_out\/_2912_',
  'u_corr_out\/_2913_',
  'u_corr_out\/_2914_',
  'u_corr_out\/_2915_',
  'u_corr_out\/_2916_',
  'u_corr_out\/_2917_',
  'u_corr_out\/_2918_',
  'u_corr_out\/_2919_',
  'u_corr_out\/_2920_',
  'u_gate_egress\/_07_',
  'u_gate_egress\/_08_',
  'u_gate_egress\/_10_',
  'u_gate_egress\/_11_',
  'u_gate_ingress\/_05_',
  'u_ingress\/_4235_',
  'u_ingress\/_4236_',
  'u_ingress\/_4237_',
  'u_ingress\/_4238_',
  'u_ingress\/_4239_',
  'u_ingress\/_4240_',
  'u_ingress\/_4241_',
  'u_ingress\/_4242_',
  'u_ingress\/_4243_',
  'u_ingress\/_4244_',
  'u_ingress\/_4245_',
  'u_ingress\/_4246_',
  'u_ingress\/_4247_',
  'u_ingress\/_4248_',
  'u_ingress\/_5452_',
  'u_ingress\/_5454_',
  'u_ingress\/_5455_',
  'u_ingress\/_5456_',
  'u_ingress\/_5457_',
  'u_ingress\/_5458_',
  'u_ingress\/_5459_',
  'u_ingress\/_5460_',
  'u_ingress\/_5461_',
  'u_ingress\/_5462_',
  'u_ingress\/_5464_',
  'u_ingress\/_5465_',
  'u_ingress\/_5466_',
  'u_ingress\/_5467_',
  'u_ingress\/_5468_',
  'u_ingress\/_5469_',
  'u_ingress\/_5470_',
  'u_ingress\/_5471_',
  'u_ingress\/_5472_',
  'u_ingress\/_5473_',
  'u_ingress\/_5568_',
  'u_ingress\/_5569_',
  'u_ingress\/_5570_',
  'u_ingress\/_5573_',
  'u_ingress\/_5574_',
  'u_ingress\/_5576_',
  'u_ingress\/_5577_',
  'u_ingress\/_5578_',
  'u_ingress\/_5579_',
  'u_ingress\/_5580_',
  'u_ingress\/_5581_',
  'u_ingress\/_5582_',
  'u_ingress\/_5583_',
  'u_ingress\/_5584_',
  'u_ingress\/_5585_',
  'u_ingress\/_5586_',
  'u_ingress\/_5587_',
  'u_ingress\/_6437_',
  'u_ingress\/_6438_',
  'u_ingress\/_6439_',
  'u_ingress\/_6440_',
  'u_ingress\/_7026_',
  'u_ingress\/_7027_',
  'u_ingress\/_7028_',
  'u_ingress\/_7029_',
  'u_ingress\/_7030_',
  'u_ingress\/_7031_',
  'u_ingress\/_7032_',
  'u_ingress\/_7033_',
  'u_ingress\/_7034_',
  'u_ingress\/_7035_',
  'u_ingress\/_7036_',
  'u_ingress\/_7037_',
  'u_ingress\/_7038_',
  'u_ingress\/_7039_',
  'u_ingress\/_7040_',
  'u_ingress\/_7041_',
  'u_ingress\/_7042_',
  'u_ingress\/_7284_',
  'u_ingress\/_7285_',
  'u_ingress\/_7289_',
  'u_ingress\/_7293_',
  'u_ingress\/_7294_',
]
