# Cells of the base that the ECO removed with the old next-state cones.
# Written by scripts/eco_removed.py (make eco_except) from the ECO stage's
# report; do not edit by hand.
[frozen]
except = [
  'load_slew8257',
  'rebuffer10228',
  'rebuffer10256',
  'rebuffer10288',
  'rebuffer10488',
  'rebuffer10489',
  'rebuffer10578',
  'rebuffer10595',
  'rebuffer10611',
  'rebuffer10622',
  'rebuffer10626',
  'rebuffer1655',
  'rebuffer1656',
  'rebuffer19793',
  'rebuffer19810',
  'rebuffer19817',
  'rebuffer19818',
  'rebuffer19819',
  'rebuffer19823',
  'rebuffer4398',
  'rebuffer4947',
  'rebuffer4948',
  'rebuffer5315',
  'rebuffer7753',
  'remap11771',
  'remap11772',
  'remap11879',
  'remap11880',
  'remap11891',
  'remap11892',
  'remap19836',
  'remap19837',
  'remap19849',
  'remap19850',
  'u_bridge\/_1093_',
  'u_bridge\/_1123_',
  'u_bridge\/_1124_',
  'u_bridge\/_1155_',
  'u_bridge\/_1262_',
  'u_bridge\/_1263_',
  'u_bridge\/_1355_',
  'u_bridge\/_1356_',
  'u_bridge\/_1480_',
  'u_bridge\/_1599_',
  'u_bridge\/_1600_',
  'u_bridge\/_1601_',
  'u_bridge\/_1602_',
  'u_bridge\/_1603_',
  'u_bridge\/_1604_',
  'u_bridge\/_1733_',
  'u_bridge\/_1742_',
  'u_bridge\/_1796_',
  'u_corr_out\/_1601_',
  'u_corr_out\/_1602_',
  'u_corr_out\/_1603_',
  'u_corr_out\/_1604_',
  'u_corr_out\/_1605_',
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
  'u_corr_out\/_1677_',
  'u_corr_out\/_1678_',
  'u_corr_out\/_1679_',
  'u_corr_out\/_1680_',
  'u_corr_out\/_1681_',
  'u_corr_out\/_1682_',
  'u_corr_out\/_1683_',
  'u_corr_out\/_1684_',
  'u_corr_out\/_1686_',
  'u_corr_out\/_1687_',
  'u_corr_out\/_1688_',
  'u_corr_out\/_1689_',
  'u_corr_out\/_1690_',
  'u_corr_out\/_1691_',
  'u_corr_out\/_1692_',
  'u_corr_out\/_1697_',
  'u_corr_out\/_1698_',
  'u_corr_out\/_1699_',
  'u_corr_out\/_1700_',
  'u_corr_out\/_1701_',
  'u_corr_out\/_1702_',
  'u_corr_out\/_1703_',
  'u_corr_out\/_1704_',
  'u_corr_out\/_1705_',
  'u_corr_out\/_1706_',
  'u_corr_out\/_1707_',
  'u_corr_out\/_1708_',
  'u_corr_out\/_1709_',
  'u_corr_out\/_1710_',
  'u_corr_out\/_1711_',
  'u_corr_out\/_1734_',
  'u_corr_out\/_1886_',
  'u_corr_out\/_1887_',
  'u_corr_out\/_1888_',
  'u_corr_out\/_1889_',
  'u_corr_out\/_1890_',
  'u_corr_out\/_1891_',
  'u_corr_out\/_1892_',
  'u_corr_out\/_1893_',
  'u_corr_out\/_1894_',
  'u_corr_out\/_1895_',
  'u_corr_out\/_1896_',
  'u_corr_out\/_1897_',
  'u_corr_out\/_1898_',
  'u_corr_out\/_1899_',
  'u_corr_out\/_1900_',
  'u_corr_out\/_1901_',
  'u_corr_out\/_1902_',
  'u_corr_out\/_1903_',
  'u_corr_out\/_1904_',
  'u_corr_out\/_1905_',
  'u_corr_out\/_1906_',
  'u_corr_out\/_1907_',
  'u_corr_out\/_1908_',
  'u_corr_out\/_1909_',
  'u_corr_out\/_1910_',
  'u_corr_out\/_1911_',
  'u_corr_out\/_1912_',
  'u_corr_out\/_1913_',
  'u_corr_out\/_1917_',
  'u_corr_out\/_1918_',
  'u_corr_out\/_1919_',
  'u_corr_out\/_1920_',
  'u_corr_out\/_1921_',
  'u_corr_out\/_1922_',
  'u_corr_out\/_1923_',
  'u_corr_out\/_1924_',
  'u_corr_out\/_1925_',
  'u_corr_out\/_1926_',
  'u_corr_out\/_1927_',
  'u_corr_out\/_1928_',
  'u_corr_out\/_1929_',
  'u_corr_out\/_1930_',
  'u_corr_out\/_1931_',
  'u_corr_out\/_1932_',
  'u_corr_out\/_1933_',
  'u_corr_out\/_1934_',
  'u_corr_out\/_1935_',
  'u_corr_out\/_1936_',
  'u_corr_out\/_1937_',
  'u_corr_out\/_1938_',
  'u_corr_out\/_1939_',
  'u_corr_out\/_1940_',
  'u_corr_out\/_1941_',
  'u_corr_out\/_1942_',
  'u_corr_out\/_1943_',
  'u_corr_out\/_1944_',
  'u_corr_out\/_1945_',
  'u_corr_out\/_1946_',
  'u_corr_out\/_1947_',
  'u_corr_out\/_1948_',
  'u_corr_out\/_1949_',
  'u_corr_out\/_1950_',
  'u_corr_out\/_1951_',
  'u_corr_out\/_1952_',
  'u_corr_out\/_1953_',
  'u_corr_out\/_1956_',
  'u_corr_out\/_1957_',
  'u_corr_out\/_1958_',
  'u_corr_out\/_1959_',
  'u_corr_out\/_1960_',
  'u_corr_out\/_1961_',
  'u_corr_out\/_1962_',
  'u_corr_out\/_1963_',
  'u_corr_out\/_1964_',
  'u_corr_out\/_1965_',
  'u_corr_out\/_1966_',
  'u_corr_out\/_1967_',
  'u_corr_out\/_1968_',
  'u_corr_out\/_1969_',
  'u_corr_out\/_1970_',
  'u_corr_out\/_2009_',
  'u_corr_out\/_2049_',
  'u_corr_out\/_2050_',
  'u_corr_out\/_2051_',
  'u_corr_out\/_2052_',
  'u_corr_out\/_2053_',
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
  'u_corr_out\/_2066_',
  'u_corr_out\/_2067_',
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
  'u_corr_out\/_2155_',
  'u_corr_out\/_2156_',
  'u_corr_out\/_2157_',
  'u_corr_out\/_2158_',
  'u_corr_out\/_2159_',
  'u_corr_out\/_2160_',
  'u_corr_out\/_2161_',
  'u_corr_out\/_2162_',
  'u_corr_out\/_2163_',
  'u_corr_out\/_2164_',
  'u_corr_out\/_2165_',
  'u_corr_out\/_2166_',
  'u_corr_out\/_2167_',
  'u_corr_out\/_2168_',
  'u_corr_out\/_2169_',
  'u_corr_out\/_2170_',
  'u_corr_out\/_2171_',
  'u_corr_out\/_2282_',
  'u_corr_out\/_2283_',
  'u_corr_out\/_2290_',
  'u_corr_out\/_2291_',
  'u_corr_out\/_2292_',
  'u_corr_out\/_2293_',
  'u_corr_out\/_2294_',
  'u_corr_out\/_2295_',
  'u_corr_out\/_2296_',
  'u_corr_out\/_2297_',
  'u_corr_out\/_2298_',
  'u_corr_out\/_2299_',
  'u_corr_out\/_2300_',
  'u_corr_out\/_2301_',
  'u_corr_out\/_2302_',
  'u_corr_out\/_2303_',
  'u_corr_out\/_2304_',
  'u_corr_out\/_2305_',
  'u_corr_out\/_2306_',
  'u_corr_out\/_2307_',
  'u_corr_out\/_2309_',
  'u_corr_out\/_2310_',
  'u_corr_out\/_2311_',
  'u_corr_out\/_2312_',
  'u_corr_out\/_2313_',
  'u_corr_out\/_2314_',
  'u_corr_out\/_2315_',
  'u_corr_out\/_2316_',
  'u_corr_out\/_2317_',
  'u_corr_out\/_2318_',
  'u_corr_out\/_2319_',
  'u_corr_out\/_2320_',
  'u_corr_out\/_2321_',
  'u_corr_out\/_2322_',
  'u_corr_out\/_2323_',
  'u_corr_out\/_2324_',
  'u_corr_out\/_2325_',
  'u_corr_out\/_2326_',
  'u_corr_out\/_2327_',
  'u_corr_out\/_2437_',
  'u_corr_out\/_2438_',
  'u_corr_out\/_2439_',
  'u_corr_out\/_2440_',
  'u_corr_out\/_2656_',
  'u_corr_out\/_2773_',
  'u_corr_out\/_2774_',
  'u_corr_out\/_2775_',
  'u_corr_out\/_2776_',
  'u_corr_out\/_2777_',
  'u_corr_out\/_2778_',
  'u_corr_out\/_2779_',
  'u_corr_out\/_2780_',
  'u_corr_out\/_2781_',
  'u_corr_out\/_2782_',
  'u_corr_out\/_2783_',
  'u_corr_out\/_2784_',
  'u_corr_out\/_2785_',
  'u_corr_out\/_2786_',
  'u_corr_out\/_2787_',
  'u_corr_out\/_2788_',
  'u_corr_out\/_2789_',
  'u_corr_out\/_2790_',
  'u_corr_out\/_2791_',
  'u_corr_out\/_2792_',
  'u_corr_out\/_2793_',
  'u_corr_out\/_2794_',
  'u_corr_out\/_2795_',
  'u_corr_out\/_2796_',
  'u_corr_out\/_2797_',
  'u_corr_out\/_2798_',
  'u_corr_out\/_2799_',
  'u_corr_out\/_2800_',
  'u_corr_out\/_2801_',
  'u_corr_out\/_2802_',
  'u_corr_out\/_2803_',
  'u_corr_out\/_2804_',
  'u_corr_out\/_2805_',
  'u_corr_out\/_2806_',
  'u_corr_out\/_2807_',
  'u_corr_out\/_2808_',
  'u_corr_out\/_2809_',
  'u_corr_out\/_2810_',
  'u_corr_out\/_2811_',
  'u_corr_out\/_2812_',
  'u_gate_egress\/_08_',
  'u_gate_egress\/_09_',
  'u_gate_egress\/_10_',
  'u_gate_egress\/_11_',
  'u_gate_ingress\/_05_',
  'u_ingress\/_4222_',
  'u_ingress\/_4223_',
  'u_ingress\/_4224_',
  'u_ingress\/_4225_',
  'u_ingress\/_4226_',
  'u_ingress\/_4227_',
  'u_ingress\/_4228_',
  'u_ingress\/_4229_',
  'u_ingress\/_4317_',
  'u_ingress\/_4318_',
  'u_ingress\/_4319_',
  'u_ingress\/_4320_',
  'u_ingress\/_4321_',
  'u_ingress\/_4322_',
  'u_ingress\/_4323_',
  'u_ingress\/_6208_',
  'u_ingress\/_6981_',
  'u_ingress\/_7206_',
  'u_ingress\/_7207_',
  'u_ingress\/_7208_',
  'u_ingress\/_7209_',
  'u_ingress\/_7210_',
  'u_ingress\/_7211_',
  'u_ingress\/_7212_',
  'u_ingress\/_7213_',
  'u_ingress\/_7214_',
  'u_ingress\/_7215_',
  'u_ingress\/_7216_',
  'u_ingress\/_7217_',
  'u_ingress\/_7218_',
  'u_ingress\/_7219_',
  'u_ingress\/_7220_',
  'u_ingress\/_7221_',
  'u_ingress\/_7222_',
  'u_ingress\/_7223_',
  'u_ingress\/_7224_',
  'u_ingress\/_7225_',
  'u_ingress\/_7226_',
  'u_ingress\/_7227_',
  'u_ingress\/_7228_',
  'u_ingress\/_7229_',
  'u_ingress\/_7230_',
  'u_ingress\/_7231_',
  'u_ingress\/_7232_',
  'u_ingress\/_7233_',
  'u_ingress\/_7234_',
  'u_ingress\/_7235_',
  'u_ingress\/_7236_',
  'u_ingress\/_7237_',
  'u_ingress\/_7238_',
  'u_ingress\/_7239_',
  'u_ingress\/_7240_',
  'u_ingress\/_7241_',
  'u_ingress\/_7242_',
  'u_ingress\/_7243_',
  'u_ingress\/_7244_',
  'u_ingress\/_7245_',
  'u_ingress\/_7246_',
  'u_ingress\/_7247_',
  'u_ingress\/_7248_',
  'u_ingress\/_7249_',
  'u_ingress\/_7250_',
  'u_ingress\/_7251_',
  'u_ingress\/_7252_',
  'u_ingress\/_7253_',
  'u_ingress\/_7254_',
  'u_ingress\/_7255_',
  'u_ingress\/_7256_',
  'u_ingress\/_7257_',
  'u_ingress\/_7263_',
  'u_ingress\/_7264_',
]
