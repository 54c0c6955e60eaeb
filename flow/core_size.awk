# Prints the core and die boxes in um: the die at the aspect ratio, the core on whole sites and rows.
BEGIN {
  site = 0.054
  row = 0.27
  area = (macros + growth * cells) / util
  die_height = (2.6 * margin + sqrt(0.36 * margin * margin + aspect * area)) / aspect
  width = aspect * die_height - 2 * margin
  height = die_height - 2 * margin
  width = int(width / site + 0.5) * site
  height = int(height / row + 0.5) * row
  printf "%.3f %.3f %.3f %.3f ", margin, margin, margin + width, margin + height
  printf "0 0 %.3f %.3f\n", 2 * margin + width, 2 * margin + height
}
