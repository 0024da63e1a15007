# Supply bump feed points of nc_core, written by scripts/bump_sources.tcl; do not edit

[power]
sources.VDD = [
  ["M9", 29.632, 19.000],
  ["M9", 29.632, 23.000],
  ["M9", 29.632, 27.000],
  ["M9", 29.632, 31.000],
  ["M9", 29.632, 69.000],
  ["M9", 29.632, 73.000],
  ["M9", 29.632, 77.000],
  ["M9", 29.632, 81.000],
  ["M9", 29.632, 119.000],
  ["M9", 29.632, 123.000],
  ["M9", 29.632, 127.000],
  ["M9", 29.632, 131.000],
  ["M9", 29.632, 169.000],
  ["M9", 29.632, 173.000],
  ["M9", 29.632, 177.000],
  ["M9", 29.632, 181.000],
  ["M9", 29.632, 219.000],
  ["M9", 29.632, 223.000],
  ["M9", 29.632, 227.000],
  ["M9", 29.632, 231.000],
  ["M9", 29.632, 269.000],
  ["M9", 29.632, 273.000],
  ["M9", 29.632, 277.000],
  ["M9", 29.632, 281.000],
  ["M9", 29.632, 319.000],
  ["M9", 29.632, 323.000],
  ["M9", 29.632, 327.000],
  ["M9", 29.632, 331.000],
  ["M9", 72.832, 19.000],
  ["M9", 72.832, 23.000],
  ["M9", 72.832, 27.000],
  ["M9", 72.832, 31.000],
  ["M9", 72.832, 69.000],
  ["M9", 72.832, 73.000],
  ["M9", 72.832, 77.000],
  ["M9", 72.832, 81.000],
  ["M9", 72.832, 119.000],
  ["M9", 72.832, 123.000],
  ["M9", 72.832, 127.000],
  ["M9", 72.832, 131.000],
  ["M9", 72.832, 169.000],
  ["M9", 72.832, 173.000],
  ["M9", 72.832, 177.000],
  ["M9", 72.832, 181.000],
  ["M9", 72.832, 219.000],
  ["M9", 72.832, 223.000],
  ["M9", 72.832, 227.000],
  ["M9", 72.832, 231.000],
  ["M9", 72.832, 269.000],
  ["M9", 72.832, 273.000],
  ["M9", 72.832, 277.000],
  ["M9", 72.832, 281.000],
  ["M9", 72.832, 319.000],
  ["M9", 72.832, 323.000],
  ["M9", 72.832, 327.000],
  ["M9", 72.832, 331.000],
  ["M9", 116.032, 19.000],
  ["M9", 116.032, 23.000],
  ["M9", 116.032, 27.000],
  ["M9", 116.032, 31.000],
  ["M9", 116.032, 69.000],
  ["M9", 116.032, 73.000],
  ["M9", 116.032, 77.000],
  ["M9", 116.032, 81.000],
  ["M9", 116.032, 119.000],
  ["M9", 116.032, 123.000],
  ["M9", 116.032, 127.000],
  ["M9", 116.032, 131.000],
  ["M9", 116.032, 169.000],
  ["M9", 116.032, 173.000],
  ["M9", 116.032, 177.000],
  ["M9", 116.032, 181.000],
  ["M9", 116.032, 219.000],
  ["M9", 116.032, 223.000],
  ["M9", 116.032, 227.000],
  ["M9", 116.032, 231.000],
  ["M9", 116.032, 269.000],
  ["M9", 116.032, 273.000],
  ["M9", 116.032, 277.000],
  ["M9", 116.032, 281.000],
  ["M9", 116.032, 319.000],
  ["M9", 116.032, 323.000],
  ["M9", 116.032, 327.000],
  ["M9", 116.032, 331.000],
  ["M9", 159.232, 19.000],
  ["M9", 159.232, 23.000],
  ["M9", 159.232, 27.000],
  ["M9", 159.232, 31.000],
  ["M9", 159.232, 69.000],
  ["M9", 159.232, 73.000],
  ["M9", 159.232, 77.000],
  ["M9", 159.232, 81.000],
  ["M9", 159.232, 119.000],
  ["M9", 159.232, 123.000],
  ["M9", 159.232, 127.000],
  ["M9", 159.232, 131.000],
  ["M9", 159.232, 169.000],
  ["M9", 159.232, 173.000],
  ["M9", 159.232, 177.000],
  ["M9", 159.232, 181.000],
  ["M9", 159.232, 219.000],
  ["M9", 159.232, 223.000],
  ["M9", 159.232, 227.000],
  ["M9", 159.232, 231.000],
  ["M9", 159.232, 269.000],
  ["M9", 159.232, 273.000],
  ["M9", 159.232, 277.000],
  ["M9", 159.232, 281.000],
  ["M9", 159.232, 319.000],
  ["M9", 159.232, 323.000],
  ["M9", 159.232, 327.000],
  ["M9", 159.232, 331.000],
  ["M9", 202.432, 19.000],
  ["M9", 202.432, 23.000],
  ["M9", 202.432, 27.000],
  ["M9", 202.432, 31.000],
  ["M9", 202.432, 69.000],
  ["M9", 202.432, 73.000],
  ["M9", 202.432, 77.000],
  ["M9", 202.432, 81.000],
  ["M9", 202.432, 119.000],
  ["M9", 202.432, 123.000],
  ["M9", 202.432, 127.000],
  ["M9", 202.432, 131.000],
  ["M9", 202.432, 169.000],
  ["M9", 202.432, 173.000],
  ["M9", 202.432, 177.000],
  ["M9", 202.432, 181.000],
  ["M9", 202.432, 219.000],
  ["M9", 202.432, 223.000],
  ["M9", 202.432, 227.000],
  ["M9", 202.432, 231.000],
  ["M9", 202.432, 269.000],
  ["M9", 202.432, 273.000],
  ["M9", 202.432, 277.000],
  ["M9", 202.432, 281.000],
  ["M9", 202.432, 319.000],
  ["M9", 202.432, 323.000],
  ["M9", 202.432, 327.000],
  ["M9", 202.432, 331.000],
  ["M9", 245.632, 19.000],
  ["M9", 245.632, 23.000],
  ["M9", 245.632, 27.000],
  ["M9", 245.632, 31.000],
  ["M9", 245.632, 69.000],
  ["M9", 245.632, 73.000],
  ["M9", 245.632, 77.000],
  ["M9", 245.632, 81.000],
  ["M9", 245.632, 119.000],
  ["M9", 245.632, 123.000],
  ["M9", 245.632, 127.000],
  ["M9", 245.632, 131.000],
  ["M9", 245.632, 169.000],
  ["M9", 245.632, 173.000],
  ["M9", 245.632, 177.000],
  ["M9", 245.632, 181.000],
  ["M9", 245.632, 219.000],
  ["M9", 245.632, 223.000],
  ["M9", 245.632, 227.000],
  ["M9", 245.632, 231.000],
  ["M9", 245.632, 269.000],
  ["M9", 245.632, 273.000],
  ["M9", 245.632, 277.000],
  ["M9", 245.632, 281.000],
  ["M9", 245.632, 319.000],
  ["M9", 245.632, 323.000],
  ["M9", 245.632, 327.000],
  ["M9", 245.632, 331.000],
  ["M9", 288.832, 19.000],
  ["M9", 288.832, 23.000],
  ["M9", 288.832, 27.000],
  ["M9", 288.832, 31.000],
  ["M9", 288.832, 69.000],
  ["M9", 288.832, 73.000],
  ["M9", 288.832, 77.000],
  ["M9", 288.832, 81.000],
  ["M9", 288.832, 119.000],
  ["M9", 288.832, 123.000],
  ["M9", 288.832, 127.000],
  ["M9", 288.832, 131.000],
  ["M9", 288.832, 169.000],
  ["M9", 288.832, 173.000],
  ["M9", 288.832, 177.000],
  ["M9", 288.832, 181.000],
  ["M9", 288.832, 219.000],
  ["M9", 288.832, 223.000],
  ["M9", 288.832, 227.000],
  ["M9", 288.832, 231.000],
  ["M9", 288.832, 269.000],
  ["M9", 288.832, 273.000],
  ["M9", 288.832, 277.000],
  ["M9", 288.832, 281.000],
  ["M9", 288.832, 319.000],
  ["M9", 288.832, 323.000],
  ["M9", 288.832, 327.000],
  ["M9", 288.832, 331.000],
  ["M9", 332.032, 19.000],
  ["M9", 332.032, 23.000],
  ["M9", 332.032, 27.000],
  ["M9", 332.032, 31.000],
  ["M9", 332.032, 69.000],
  ["M9", 332.032, 73.000],
  ["M9", 332.032, 77.000],
  ["M9", 332.032, 81.000],
  ["M9", 332.032, 119.000],
  ["M9", 332.032, 123.000],
  ["M9", 332.032, 127.000],
  ["M9", 332.032, 131.000],
  ["M9", 332.032, 169.000],
  ["M9", 332.032, 173.000],
  ["M9", 332.032, 177.000],
  ["M9", 332.032, 181.000],
  ["M9", 332.032, 219.000],
  ["M9", 332.032, 223.000],
  ["M9", 332.032, 227.000],
  ["M9", 332.032, 231.000],
  ["M9", 332.032, 269.000],
  ["M9", 332.032, 273.000],
  ["M9", 332.032, 277.000],
  ["M9", 332.032, 281.000],
  ["M9", 332.032, 319.000],
  ["M9", 332.032, 323.000],
  ["M9", 332.032, 327.000],
  ["M9", 332.032, 331.000],
  ["M9", 375.232, 19.000],
  ["M9", 375.232, 23.000],
  ["M9", 375.232, 27.000],
  ["M9", 375.232, 31.000],
  ["M9", 375.232, 69.000],
  ["M9", 375.232, 73.000],
  ["M9", 375.232, 77.000],
  ["M9", 375.232, 81.000],
  ["M9", 375.232, 119.000],
  ["M9", 375.232, 123.000],
  ["M9", 375.232, 127.000],
  ["M9", 375.232, 131.000],
  ["M9", 375.232, 169.000],
  ["M9", 375.232, 173.000],
  ["M9", 375.232, 177.000],
  ["M9", 375.232, 181.000],
  ["M9", 375.232, 219.000],
  ["M9", 375.232, 223.000],
  ["M9", 375.232, 227.000],
  ["M9", 375.232, 231.000],
  ["M9", 375.232, 269.000],
  ["M9", 375.232, 273.000],
  ["M9", 375.232, 277.000],
  ["M9", 375.232, 281.000],
  ["M9", 375.232, 319.000],
  ["M9", 375.232, 323.000],
  ["M9", 375.232, 327.000],
  ["M9", 375.232, 331.000],
]
sources.VSS = [
  ["M9", 47.632, 44.000],
  ["M9", 47.632, 48.000],
  ["M9", 47.632, 52.000],
  ["M9", 47.632, 56.000],
  ["M9", 47.632, 94.000],
  ["M9", 47.632, 98.000],
  ["M9", 47.632, 102.000],
  ["M9", 47.632, 106.000],
  ["M9", 47.632, 144.000],
  ["M9", 47.632, 148.000],
  ["M9", 47.632, 152.000],
  ["M9", 47.632, 156.000],
  ["M9", 47.632, 194.000],
  ["M9", 47.632, 198.000],
  ["M9", 47.632, 202.000],
  ["M9", 47.632, 206.000],
  ["M9", 47.632, 244.000],
  ["M9", 47.632, 248.000],
  ["M9", 47.632, 252.000],
  ["M9", 47.632, 256.000],
  ["M9", 47.632, 294.000],
  ["M9", 47.632, 298.000],
  ["M9", 47.632, 302.000],
  ["M9", 47.632, 306.000],
  ["M9", 47.632, 344.000],
  ["M9", 47.632, 348.000],
  ["M9", 47.632, 352.000],
  ["M9", 47.632, 356.000],
  ["M9", 90.832, 44.000],
  ["M9", 90.832, 48.000],
  ["M9", 90.832, 52.000],
  ["M9", 90.832, 56.000],
  ["M9", 90.832, 94.000],
  ["M9", 90.832, 98.000],
  ["M9", 90.832, 102.000],
  ["M9", 90.832, 106.000],
  ["M9", 90.832, 144.000],
  ["M9", 90.832, 148.000],
  ["M9", 90.832, 152.000],
  ["M9", 90.832, 156.000],
  ["M9", 90.832, 194.000],
  ["M9", 90.832, 198.000],
  ["M9", 90.832, 202.000],
  ["M9", 90.832, 206.000],
  ["M9", 90.832, 244.000],
  ["M9", 90.832, 248.000],
  ["M9", 90.832, 252.000],
  ["M9", 90.832, 256.000],
  ["M9", 90.832, 294.000],
  ["M9", 90.832, 298.000],
  ["M9", 90.832, 302.000],
  ["M9", 90.832, 306.000],
  ["M9", 90.832, 344.000],
  ["M9", 90.832, 348.000],
  ["M9", 90.832, 352.000],
  ["M9", 90.832, 356.000],
  ["M9", 134.032, 44.000],
  ["M9", 134.032, 48.000],
  ["M9", 134.032, 52.000],
  ["M9", 134.032, 56.000],
  ["M9", 134.032, 94.000],
  ["M9", 134.032, 98.000],
  ["M9", 134.032, 102.000],
  ["M9", 134.032, 106.000],
  ["M9", 134.032, 144.000],
  ["M9", 134.032, 148.000],
  ["M9", 134.032, 152.000],
  ["M9", 134.032, 156.000],
  ["M9", 134.032, 194.000],
  ["M9", 134.032, 198.000],
  ["M9", 134.032, 202.000],
  ["M9", 134.032, 206.000],
  ["M9", 134.032, 244.000],
  ["M9", 134.032, 248.000],
  ["M9", 134.032, 252.000],
  ["M9", 134.032, 256.000],
  ["M9", 134.032, 294.000],
  ["M9", 134.032, 298.000],
  ["M9", 134.032, 302.000],
  ["M9", 134.032, 306.000],
  ["M9", 134.032, 344.000],
  ["M9", 134.032, 348.000],
  ["M9", 134.032, 352.000],
  ["M9", 134.032, 356.000],
  ["M9", 177.232, 44.000],
  ["M9", 177.232, 48.000],
  ["M9", 177.232, 52.000],
  ["M9", 177.232, 56.000],
  ["M9", 177.232, 94.000],
  ["M9", 177.232, 98.000],
  ["M9", 177.232, 102.000],
  ["M9", 177.232, 106.000],
  ["M9", 177.232, 144.000],
  ["M9", 177.232, 148.000],
  ["M9", 177.232, 152.000],
  ["M9", 177.232, 156.000],
  ["M9", 177.232, 194.000],
  ["M9", 177.232, 198.000],
  ["M9", 177.232, 202.000],
  ["M9", 177.232, 206.000],
  ["M9", 177.232, 244.000],
  ["M9", 177.232, 248.000],
  ["M9", 177.232, 252.000],
  ["M9", 177.232, 256.000],
  ["M9", 177.232, 294.000],
  ["M9", 177.232, 298.000],
  ["M9", 177.232, 302.000],
  ["M9", 177.232, 306.000],
  ["M9", 177.232, 344.000],
  ["M9", 177.232, 348.000],
  ["M9", 177.232, 352.000],
  ["M9", 177.232, 356.000],
  ["M9", 220.432, 44.000],
  ["M9", 220.432, 48.000],
  ["M9", 220.432, 52.000],
  ["M9", 220.432, 56.000],
  ["M9", 220.432, 94.000],
  ["M9", 220.432, 98.000],
  ["M9", 220.432, 102.000],
  ["M9", 220.432, 106.000],
  ["M9", 220.432, 144.000],
  ["M9", 220.432, 148.000],
  ["M9", 220.432, 152.000],
  ["M9", 220.432, 156.000],
  ["M9", 220.432, 194.000],
  ["M9", 220.432, 198.000],
  ["M9", 220.432, 202.000],
  ["M9", 220.432, 206.000],
  ["M9", 220.432, 244.000],
  ["M9", 220.432, 248.000],
  ["M9", 220.432, 252.000],
  ["M9", 220.432, 256.000],
  ["M9", 220.432, 294.000],
  ["M9", 220.432, 298.000],
  ["M9", 220.432, 302.000],
  ["M9", 220.432, 306.000],
  ["M9", 220.432, 344.000],
  ["M9", 220.432, 348.000],
  ["M9", 220.432, 352.000],
  ["M9", 220.432, 356.000],
  ["M9", 263.632, 44.000],
  ["M9", 263.632, 48.000],
  ["M9", 263.632, 52.000],
  ["M9", 263.632, 56.000],
  ["M9", 263.632, 94.000],
  ["M9", 263.632, 98.000],
  ["M9", 263.632, 102.000],
  ["M9", 263.632, 106.000],
  ["M9", 263.632, 144.000],
  ["M9", 263.632, 148.000],
  ["M9", 263.632, 152.000],
  ["M9", 263.632, 156.000],
  ["M9", 263.632, 194.000],
  ["M9", 263.632, 198.000],
  ["M9", 263.632, 202.000],
  ["M9", 263.632, 206.000],
  ["M9", 263.632, 244.000],
  ["M9", 263.632, 248.000],
  ["M9", 263.632, 252.000],
  ["M9", 263.632, 256.000],
  ["M9", 263.632, 294.000],
  ["M9", 263.632, 298.000],
  ["M9", 263.632, 302.000],
  ["M9", 263.632, 306.000],
  ["M9", 263.632, 344.000],
  ["M9", 263.632, 348.000],
  ["M9", 263.632, 352.000],
  ["M9", 263.632, 356.000],
  ["M9", 306.832, 44.000],
  ["M9", 306.832, 48.000],
  ["M9", 306.832, 52.000],
  ["M9", 306.832, 56.000],
  ["M9", 306.832, 94.000],
  ["M9", 306.832, 98.000],
  ["M9", 306.832, 102.000],
  ["M9", 306.832, 106.000],
  ["M9", 306.832, 144.000],
  ["M9", 306.832, 148.000],
  ["M9", 306.832, 152.000],
  ["M9", 306.832, 156.000],
  ["M9", 306.832, 194.000],
  ["M9", 306.832, 198.000],
  ["M9", 306.832, 202.000],
  ["M9", 306.832, 206.000],
  ["M9", 306.832, 244.000],
  ["M9", 306.832, 248.000],
  ["M9", 306.832, 252.000],
  ["M9", 306.832, 256.000],
  ["M9", 306.832, 294.000],
  ["M9", 306.832, 298.000],
  ["M9", 306.832, 302.000],
  ["M9", 306.832, 306.000],
  ["M9", 306.832, 344.000],
  ["M9", 306.832, 348.000],
  ["M9", 306.832, 352.000],
  ["M9", 306.832, 356.000],
  ["M9", 350.032, 44.000],
  ["M9", 350.032, 48.000],
  ["M9", 350.032, 52.000],
  ["M9", 350.032, 56.000],
  ["M9", 350.032, 94.000],
  ["M9", 350.032, 98.000],
  ["M9", 350.032, 102.000],
  ["M9", 350.032, 106.000],
  ["M9", 350.032, 144.000],
  ["M9", 350.032, 148.000],
  ["M9", 350.032, 152.000],
  ["M9", 350.032, 156.000],
  ["M9", 350.032, 194.000],
  ["M9", 350.032, 198.000],
  ["M9", 350.032, 202.000],
  ["M9", 350.032, 206.000],
  ["M9", 350.032, 244.000],
  ["M9", 350.032, 248.000],
  ["M9", 350.032, 252.000],
  ["M9", 350.032, 256.000],
  ["M9", 350.032, 294.000],
  ["M9", 350.032, 298.000],
  ["M9", 350.032, 302.000],
  ["M9", 350.032, 306.000],
  ["M9", 350.032, 344.000],
  ["M9", 350.032, 348.000],
  ["M9", 350.032, 352.000],
  ["M9", 350.032, 356.000],
]
