# Feed points of mcw_part, written by flow/mcw_top/pdn.tcl from the top's
# grid: its M7 landings on the partition's M6 pins at u_part6.
power.sources.VDD = [
  ["M6", 108.272, 1.977],
  ["M6", 108.272, 10.077],
  ["M6", 108.272, 101.877],
  ["M6", 108.272, 104.577],
  ["M6", 108.272, 107.277],
  ["M6", 108.272, 109.977],
  ["M6", 108.272, 112.677],
  ["M6", 108.272, 12.777],
  ["M6", 108.272, 15.477],
  ["M6", 108.272, 18.177],
  ["M6", 108.272, 20.877],
  ["M6", 108.272, 23.577],
  ["M6", 108.272, 26.277],
  ["M6", 108.272, 28.977],
  ["M6", 108.272, 31.677],
  ["M6", 108.272, 34.377],
  ["M6", 108.272, 37.077],
  ["M6", 108.272, 39.777],
  ["M6", 108.272, 4.677],
  ["M6", 108.272, 42.477],
  ["M6", 108.272, 45.177],
  ["M6", 108.272, 47.877],
  ["M6", 108.272, 50.577],
  ["M6", 108.272, 53.277],
  ["M6", 108.272, 55.977],
  ["M6", 108.272, 58.677],
  ["M6", 108.272, 61.377],
  ["M6", 108.272, 64.077],
  ["M6", 108.272, 66.777],
  ["M6", 108.272, 69.477],
  ["M6", 108.272, 7.377],
  ["M6", 108.272, 72.177],
  ["M6", 108.272, 74.877],
  ["M6", 108.272, 77.577],
  ["M6", 108.272, 80.277],
  ["M6", 108.272, 82.977],
  ["M6", 108.272, 85.677],
  ["M6", 108.272, 88.377],
  ["M6", 108.272, 91.077],
  ["M6", 108.272, 93.777],
  ["M6", 108.272, 96.477],
  ["M6", 108.272, 99.177],
  ["M6", 11.072, 1.977],
  ["M6", 11.072, 10.077],
  ["M6", 11.072, 101.877],
  ["M6", 11.072, 104.577],
  ["M6", 11.072, 107.277],
  ["M6", 11.072, 109.977],
  ["M6", 11.072, 112.677],
  ["M6", 11.072, 12.777],
  ["M6", 11.072, 15.477],
  ["M6", 11.072, 18.177],
  ["M6", 11.072, 20.877],
  ["M6", 11.072, 23.577],
  ["M6", 11.072, 26.277],
  ["M6", 11.072, 28.977],
  ["M6", 11.072, 31.677],
  ["M6", 11.072, 34.377],
  ["M6", 11.072, 37.077],
  ["M6", 11.072, 39.777],
  ["M6", 11.072, 4.677],
  ["M6", 11.072, 42.477],
  ["M6", 11.072, 45.177],
  ["M6", 11.072, 47.877],
  ["M6", 11.072, 50.577],
  ["M6", 11.072, 53.277],
  ["M6", 11.072, 55.977],
  ["M6", 11.072, 58.677],
  ["M6", 11.072, 61.377],
  ["M6", 11.072, 64.077],
  ["M6", 11.072, 66.777],
  ["M6", 11.072, 69.477],
  ["M6", 11.072, 7.377],
  ["M6", 11.072, 72.177],
  ["M6", 11.072, 74.877],
  ["M6", 11.072, 77.577],
  ["M6", 11.072, 80.277],
  ["M6", 11.072, 82.977],
  ["M6", 11.072, 85.677],
  ["M6", 11.072, 88.377],
  ["M6", 11.072, 91.077],
  ["M6", 11.072, 93.777],
  ["M6", 11.072, 96.477],
  ["M6", 11.072, 99.177],
  ["M6", 119.072, 1.977],
  ["M6", 119.072, 10.077],
  ["M6", 119.072, 101.877],
  ["M6", 119.072, 104.577],
  ["M6", 119.072, 107.277],
  ["M6", 119.072, 109.977],
  ["M6", 119.072, 112.677],
  ["M6", 119.072, 12.777],
  ["M6", 119.072, 15.477],
  ["M6", 119.072, 18.177],
  ["M6", 119.072, 20.877],
  ["M6", 119.072, 23.577],
  ["M6", 119.072, 26.277],
  ["M6", 119.072, 28.977],
  ["M6", 119.072, 31.677],
  ["M6", 119.072, 34.377],
  ["M6", 119.072, 37.077],
  ["M6", 119.072, 39.777],
  ["M6", 119.072, 4.677],
  ["M6", 119.072, 42.477],
  ["M6", 119.072, 45.177],
  ["M6", 119.072, 47.877],
  ["M6", 119.072, 50.577],
  ["M6", 119.072, 53.277],
  ["M6", 119.072, 55.977],
  ["M6", 119.072, 58.677],
  ["M6", 119.072, 61.377],
  ["M6", 119.072, 64.077],
  ["M6", 119.072, 66.777],
  ["M6", 119.072, 69.477],
  ["M6", 119.072, 7.377],
  ["M6", 119.072, 72.177],
  ["M6", 119.072, 74.877],
  ["M6", 119.072, 77.577],
  ["M6", 119.072, 80.277],
  ["M6", 119.072, 82.977],
  ["M6", 119.072, 85.677],
  ["M6", 119.072, 88.377],
  ["M6", 119.072, 91.077],
  ["M6", 119.072, 93.777],
  ["M6", 119.072, 96.477],
  ["M6", 119.072, 99.177],
  ["M6", 129.872, 1.977],
  ["M6", 129.872, 10.077],
  ["M6", 129.872, 101.877],
  ["M6", 129.872, 104.577],
  ["M6", 129.872, 107.277],
  ["M6", 129.872, 109.977],
  ["M6", 129.872, 112.677],
  ["M6", 129.872, 12.777],
  ["M6", 129.872, 15.477],
  ["M6", 129.872, 18.177],
  ["M6", 129.872, 20.877],
  ["M6", 129.872, 23.577],
  ["M6", 129.872, 26.277],
  ["M6", 129.872, 28.977],
  ["M6", 129.872, 31.677],
  ["M6", 129.872, 34.377],
  ["M6", 129.872, 37.077],
  ["M6", 129.872, 39.777],
  ["M6", 129.872, 4.677],
  ["M6", 129.872, 42.477],
  ["M6", 129.872, 45.177],
  ["M6", 129.872, 47.877],
  ["M6", 129.872, 50.577],
  ["M6", 129.872, 53.277],
  ["M6", 129.872, 55.977],
  ["M6", 129.872, 58.677],
  ["M6", 129.872, 61.377],
  ["M6", 129.872, 64.077],
  ["M6", 129.872, 66.777],
  ["M6", 129.872, 69.477],
  ["M6", 129.872, 7.377],
  ["M6", 129.872, 72.177],
  ["M6", 129.872, 74.877],
  ["M6", 129.872, 77.577],
  ["M6", 129.872, 80.277],
  ["M6", 129.872, 82.977],
  ["M6", 129.872, 85.677],
  ["M6", 129.872, 88.377],
  ["M6", 129.872, 91.077],
  ["M6", 129.872, 93.777],
  ["M6", 129.872, 96.477],
  ["M6", 129.872, 99.177],
  ["M6", 151.472, 1.977],
  ["M6", 151.472, 10.077],
  ["M6", 151.472, 101.877],
  ["M6", 151.472, 104.577],
  ["M6", 151.472, 107.277],
  ["M6", 151.472, 109.977],
  ["M6", 151.472, 112.677],
  ["M6", 151.472, 12.777],
  ["M6", 151.472, 15.477],
  ["M6", 151.472, 18.177],
  ["M6", 151.472, 20.877],
  ["M6", 151.472, 23.577],
  ["M6", 151.472, 26.277],
  ["M6", 151.472, 28.977],
  ["M6", 151.472, 31.677],
  ["M6", 151.472, 34.377],
  ["M6", 151.472, 37.077],
  ["M6", 151.472, 39.777],
  ["M6", 151.472, 4.677],
  ["M6", 151.472, 42.477],
  ["M6", 151.472, 45.177],
  ["M6", 151.472, 47.877],
  ["M6", 151.472, 50.577],
  ["M6", 151.472, 53.277],
  ["M6", 151.472, 55.977],
  ["M6", 151.472, 58.677],
  ["M6", 151.472, 61.377],
  ["M6", 151.472, 64.077],
  ["M6", 151.472, 66.777],
  ["M6", 151.472, 69.477],
  ["M6", 151.472, 7.377],
  ["M6", 151.472, 72.177],
  ["M6", 151.472, 74.877],
  ["M6", 151.472, 77.577],
  ["M6", 151.472, 80.277],
  ["M6", 151.472, 82.977],
  ["M6", 151.472, 85.677],
  ["M6", 151.472, 88.377],
  ["M6", 151.472, 91.077],
  ["M6", 151.472, 93.777],
  ["M6", 151.472, 96.477],
  ["M6", 151.472, 99.177],
  ["M6", 162.272, 1.977],
  ["M6", 162.272, 10.077],
  ["M6", 162.272, 101.877],
  ["M6", 162.272, 104.577],
  ["M6", 162.272, 107.277],
  ["M6", 162.272, 109.977],
  ["M6", 162.272, 112.677],
  ["M6", 162.272, 12.777],
  ["M6", 162.272, 15.477],
  ["M6", 162.272, 18.177],
  ["M6", 162.272, 20.877],
  ["M6", 162.272, 23.577],
  ["M6", 162.272, 26.277],
  ["M6", 162.272, 28.977],
  ["M6", 162.272, 31.677],
  ["M6", 162.272, 34.377],
  ["M6", 162.272, 37.077],
  ["M6", 162.272, 39.777],
  ["M6", 162.272, 4.677],
  ["M6", 162.272, 42.477],
  ["M6", 162.272, 45.177],
  ["M6", 162.272, 47.877],
  ["M6", 162.272, 50.577],
  ["M6", 162.272, 53.277],
  ["M6", 162.272, 55.977],
  ["M6", 162.272, 58.677],
  ["M6", 162.272, 61.377],
  ["M6", 162.272, 64.077],
  ["M6", 162.272, 66.777],
  ["M6", 162.272, 69.477],
  ["M6", 162.272, 7.377],
  ["M6", 162.272, 72.177],
  ["M6", 162.272, 74.877],
  ["M6", 162.272, 77.577],
  ["M6", 162.272, 80.277],
  ["M6", 162.272, 82.977],
  ["M6", 162.272, 85.677],
  ["M6", 162.272, 88.377],
  ["M6", 162.272, 91.077],
  ["M6", 162.272, 93.777],
  ["M6", 162.272, 96.477],
  ["M6", 162.272, 99.177],
  ["M6", 21.872, 1.977],
  ["M6", 21.872, 10.077],
  ["M6", 21.872, 101.877],
  ["M6", 21.872, 104.577],
  ["M6", 21.872, 107.277],
  ["M6", 21.872, 109.977],
  ["M6", 21.872, 112.677],
  ["M6", 21.872, 12.777],
  ["M6", 21.872, 15.477],
  ["M6", 21.872, 18.177],
  ["M6", 21.872, 20.877],
  ["M6", 21.872, 23.577],
  ["M6", 21.872, 26.277],
  ["M6", 21.872, 28.977],
  ["M6", 21.872, 31.677],
  ["M6", 21.872, 34.377],
  ["M6", 21.872, 37.077],
  ["M6", 21.872, 39.777],
  ["M6", 21.872, 4.677],
  ["M6", 21.872, 42.477],
  ["M6", 21.872, 45.177],
  ["M6", 21.872, 47.877],
  ["M6", 21.872, 50.577],
  ["M6", 21.872, 53.277],
  ["M6", 21.872, 55.977],
  ["M6", 21.872, 58.677],
  ["M6", 21.872, 61.377],
  ["M6", 21.872, 64.077],
  ["M6", 21.872, 66.777],
  ["M6", 21.872, 69.477],
  ["M6", 21.872, 7.377],
  ["M6", 21.872, 72.177],
  ["M6", 21.872, 74.877],
  ["M6", 21.872, 77.577],
  ["M6", 21.872, 80.277],
  ["M6", 21.872, 82.977],
  ["M6", 21.872, 85.677],
  ["M6", 21.872, 88.377],
  ["M6", 21.872, 91.077],
  ["M6", 21.872, 93.777],
  ["M6", 21.872, 96.477],
  ["M6", 21.872, 99.177],
  ["M6", 43.472, 1.977],
  ["M6", 43.472, 10.077],
  ["M6", 43.472, 101.877],
  ["M6", 43.472, 104.577],
  ["M6", 43.472, 107.277],
  ["M6", 43.472, 109.977],
  ["M6", 43.472, 112.677],
  ["M6", 43.472, 12.777],
  ["M6", 43.472, 15.477],
  ["M6", 43.472, 18.177],
  ["M6", 43.472, 20.877],
  ["M6", 43.472, 23.577],
  ["M6", 43.472, 26.277],
  ["M6", 43.472, 28.977],
  ["M6", 43.472, 31.677],
  ["M6", 43.472, 34.377],
  ["M6", 43.472, 37.077],
  ["M6", 43.472, 39.777],
  ["M6", 43.472, 4.677],
  ["M6", 43.472, 42.477],
  ["M6", 43.472, 45.177],
  ["M6", 43.472, 47.877],
  ["M6", 43.472, 50.577],
  ["M6", 43.472, 53.277],
  ["M6", 43.472, 55.977],
  ["M6", 43.472, 58.677],
  ["M6", 43.472, 61.377],
  ["M6", 43.472, 64.077],
  ["M6", 43.472, 66.777],
  ["M6", 43.472, 69.477],
  ["M6", 43.472, 7.377],
  ["M6", 43.472, 72.177],
  ["M6", 43.472, 74.877],
  ["M6", 43.472, 77.577],
  ["M6", 43.472, 80.277],
  ["M6", 43.472, 82.977],
  ["M6", 43.472, 85.677],
  ["M6", 43.472, 88.377],
  ["M6", 43.472, 91.077],
  ["M6", 43.472, 93.777],
  ["M6", 43.472, 96.477],
  ["M6", 43.472, 99.177],
  ["M6", 54.272, 1.977],
  ["M6", 54.272, 10.077],
  ["M6", 54.272, 101.877],
  ["M6", 54.272, 104.577],
  ["M6", 54.272, 107.277],
  ["M6", 54.272, 109.977],
  ["M6", 54.272, 112.677],
  ["M6", 54.272, 12.777],
  ["M6", 54.272, 15.477],
  ["M6", 54.272, 18.177],
  ["M6", 54.272, 20.877],
  ["M6", 54.272, 23.577],
  ["M6", 54.272, 26.277],
  ["M6", 54.272, 28.977],
  ["M6", 54.272, 31.677],
  ["M6", 54.272, 34.377],
  ["M6", 54.272, 37.077],
  ["M6", 54.272, 39.777],
  ["M6", 54.272, 4.677],
  ["M6", 54.272, 42.477],
  ["M6", 54.272, 45.177],
  ["M6", 54.272, 47.877],
  ["M6", 54.272, 50.577],
  ["M6", 54.272, 53.277],
  ["M6", 54.272, 55.977],
  ["M6", 54.272, 58.677],
  ["M6", 54.272, 61.377],
  ["M6", 54.272, 64.077],
  ["M6", 54.272, 66.777],
  ["M6", 54.272, 69.477],
  ["M6", 54.272, 7.377],
  ["M6", 54.272, 72.177],
  ["M6", 54.272, 74.877],
  ["M6", 54.272, 77.577],
  ["M6", 54.272, 80.277],
  ["M6", 54.272, 82.977],
  ["M6", 54.272, 85.677],
  ["M6", 54.272, 88.377],
  ["M6", 54.272, 91.077],
  ["M6", 54.272, 93.777],
  ["M6", 54.272, 96.477],
  ["M6", 54.272, 99.177],
  ["M6", 75.872, 1.977],
  ["M6", 75.872, 10.077],
  ["M6", 75.872, 101.877],
  ["M6", 75.872, 104.577],
  ["M6", 75.872, 107.277],
  ["M6", 75.872, 109.977],
  ["M6", 75.872, 112.677],
  ["M6", 75.872, 12.777],
  ["M6", 75.872, 15.477],
  ["M6", 75.872, 18.177],
  ["M6", 75.872, 20.877],
  ["M6", 75.872, 23.577],
  ["M6", 75.872, 26.277],
  ["M6", 75.872, 28.977],
  ["M6", 75.872, 31.677],
  ["M6", 75.872, 34.377],
  ["M6", 75.872, 37.077],
  ["M6", 75.872, 39.777],
  ["M6", 75.872, 4.677],
  ["M6", 75.872, 42.477],
  ["M6", 75.872, 45.177],
  ["M6", 75.872, 47.877],
  ["M6", 75.872, 50.577],
  ["M6", 75.872, 53.277],
  ["M6", 75.872, 55.977],
  ["M6", 75.872, 58.677],
  ["M6", 75.872, 61.377],
  ["M6", 75.872, 64.077],
  ["M6", 75.872, 66.777],
  ["M6", 75.872, 69.477],
  ["M6", 75.872, 7.377],
  ["M6", 75.872, 72.177],
  ["M6", 75.872, 74.877],
  ["M6", 75.872, 77.577],
  ["M6", 75.872, 80.277],
  ["M6", 75.872, 82.977],
  ["M6", 75.872, 85.677],
  ["M6", 75.872, 88.377],
  ["M6", 75.872, 91.077],
  ["M6", 75.872, 93.777],
  ["M6", 75.872, 96.477],
  ["M6", 75.872, 99.177],
  ["M6", 86.672, 1.977],
  ["M6", 86.672, 10.077],
  ["M6", 86.672, 101.877],
  ["M6", 86.672, 104.577],
  ["M6", 86.672, 107.277],
  ["M6", 86.672, 109.977],
  ["M6", 86.672, 112.677],
  ["M6", 86.672, 12.777],
  ["M6", 86.672, 15.477],
  ["M6", 86.672, 18.177],
  ["M6", 86.672, 20.877],
  ["M6", 86.672, 23.577],
  ["M6", 86.672, 26.277],
  ["M6", 86.672, 28.977],
  ["M6", 86.672, 31.677],
  ["M6", 86.672, 34.377],
  ["M6", 86.672, 37.077],
  ["M6", 86.672, 39.777],
  ["M6", 86.672, 4.677],
  ["M6", 86.672, 42.477],
  ["M6", 86.672, 45.177],
  ["M6", 86.672, 47.877],
  ["M6", 86.672, 50.577],
  ["M6", 86.672, 53.277],
  ["M6", 86.672, 55.977],
  ["M6", 86.672, 58.677],
  ["M6", 86.672, 61.377],
  ["M6", 86.672, 64.077],
  ["M6", 86.672, 66.777],
  ["M6", 86.672, 69.477],
  ["M6", 86.672, 7.377],
  ["M6", 86.672, 72.177],
  ["M6", 86.672, 74.877],
  ["M6", 86.672, 77.577],
  ["M6", 86.672, 80.277],
  ["M6", 86.672, 82.977],
  ["M6", 86.672, 85.677],
  ["M6", 86.672, 88.377],
  ["M6", 86.672, 91.077],
  ["M6", 86.672, 93.777],
  ["M6", 86.672, 96.477],
  ["M6", 86.672, 99.177],
  ["M6", 97.472, 1.977],
  ["M6", 97.472, 10.077],
  ["M6", 97.472, 101.877],
  ["M6", 97.472, 104.577],
  ["M6", 97.472, 107.277],
  ["M6", 97.472, 109.977],
  ["M6", 97.472, 112.677],
  ["M6", 97.472, 12.777],
  ["M6", 97.472, 15.477],
  ["M6", 97.472, 18.177],
  ["M6", 97.472, 20.877],
  ["M6", 97.472, 23.577],
  ["M6", 97.472, 26.277],
  ["M6", 97.472, 28.977],
  ["M6", 97.472, 31.677],
  ["M6", 97.472, 34.377],
  ["M6", 97.472, 37.077],
  ["M6", 97.472, 39.777],
  ["M6", 97.472, 4.677],
  ["M6", 97.472, 42.477],
  ["M6", 97.472, 45.177],
  ["M6", 97.472, 47.877],
  ["M6", 97.472, 50.577],
  ["M6", 97.472, 53.277],
  ["M6", 97.472, 55.977],
  ["M6", 97.472, 58.677],
  ["M6", 97.472, 61.377],
  ["M6", 97.472, 64.077],
  ["M6", 97.472, 66.777],
  ["M6", 97.472, 69.477],
  ["M6", 97.472, 7.377],
  ["M6", 97.472, 72.177],
  ["M6", 97.472, 74.877],
  ["M6", 97.472, 77.577],
  ["M6", 97.472, 80.277],
  ["M6", 97.472, 82.977],
  ["M6", 97.472, 85.677],
  ["M6", 97.472, 88.377],
  ["M6", 97.472, 91.077],
  ["M6", 97.472, 93.777],
  ["M6", 97.472, 96.477],
  ["M6", 97.472, 99.177],
]
power.sources.VSS = [
  ["M6", 124.472, 1.593],
  ["M6", 124.472, 101.493],
  ["M6", 124.472, 104.193],
  ["M6", 124.472, 106.893],
  ["M6", 124.472, 109.593],
  ["M6", 124.472, 112.293],
  ["M6", 124.472, 12.393],
  ["M6", 124.472, 15.093],
  ["M6", 124.472, 17.793],
  ["M6", 124.472, 20.493],
  ["M6", 124.472, 23.193],
  ["M6", 124.472, 25.893],
  ["M6", 124.472, 28.593],
  ["M6", 124.472, 31.293],
  ["M6", 124.472, 33.993],
  ["M6", 124.472, 36.693],
  ["M6", 124.472, 39.393],
  ["M6", 124.472, 4.293],
  ["M6", 124.472, 42.093],
  ["M6", 124.472, 44.793],
  ["M6", 124.472, 47.493],
  ["M6", 124.472, 50.193],
  ["M6", 124.472, 52.893],
  ["M6", 124.472, 55.593],
  ["M6", 124.472, 58.293],
  ["M6", 124.472, 6.993],
  ["M6", 124.472, 60.993],
  ["M6", 124.472, 63.693],
  ["M6", 124.472, 66.393],
  ["M6", 124.472, 69.093],
  ["M6", 124.472, 71.793],
  ["M6", 124.472, 74.493],
  ["M6", 124.472, 77.193],
  ["M6", 124.472, 79.893],
  ["M6", 124.472, 82.593],
  ["M6", 124.472, 85.293],
  ["M6", 124.472, 87.993],
  ["M6", 124.472, 9.693],
  ["M6", 124.472, 90.693],
  ["M6", 124.472, 93.393],
  ["M6", 124.472, 96.093],
  ["M6", 124.472, 98.793],
  ["M6", 156.872, 1.593],
  ["M6", 156.872, 101.493],
  ["M6", 156.872, 104.193],
  ["M6", 156.872, 106.893],
  ["M6", 156.872, 109.593],
  ["M6", 156.872, 112.293],
  ["M6", 156.872, 12.393],
  ["M6", 156.872, 15.093],
  ["M6", 156.872, 17.793],
  ["M6", 156.872, 20.493],
  ["M6", 156.872, 23.193],
  ["M6", 156.872, 25.893],
  ["M6", 156.872, 28.593],
  ["M6", 156.872, 31.293],
  ["M6", 156.872, 33.993],
  ["M6", 156.872, 36.693],
  ["M6", 156.872, 39.393],
  ["M6", 156.872, 4.293],
  ["M6", 156.872, 42.093],
  ["M6", 156.872, 44.793],
  ["M6", 156.872, 47.493],
  ["M6", 156.872, 50.193],
  ["M6", 156.872, 52.893],
  ["M6", 156.872, 55.593],
  ["M6", 156.872, 58.293],
  ["M6", 156.872, 6.993],
  ["M6", 156.872, 60.993],
  ["M6", 156.872, 63.693],
  ["M6", 156.872, 66.393],
  ["M6", 156.872, 69.093],
  ["M6", 156.872, 71.793],
  ["M6", 156.872, 74.493],
  ["M6", 156.872, 77.193],
  ["M6", 156.872, 79.893],
  ["M6", 156.872, 82.593],
  ["M6", 156.872, 85.293],
  ["M6", 156.872, 87.993],
  ["M6", 156.872, 9.693],
  ["M6", 156.872, 90.693],
  ["M6", 156.872, 93.393],
  ["M6", 156.872, 96.093],
  ["M6", 156.872, 98.793],
  ["M6", 16.472, 1.593],
  ["M6", 16.472, 101.493],
  ["M6", 16.472, 104.193],
  ["M6", 16.472, 106.893],
  ["M6", 16.472, 109.593],
  ["M6", 16.472, 112.293],
  ["M6", 16.472, 12.393],
  ["M6", 16.472, 15.093],
  ["M6", 16.472, 17.793],
  ["M6", 16.472, 20.493],
  ["M6", 16.472, 23.193],
  ["M6", 16.472, 25.893],
  ["M6", 16.472, 28.593],
  ["M6", 16.472, 31.293],
  ["M6", 16.472, 33.993],
  ["M6", 16.472, 36.693],
  ["M6", 16.472, 39.393],
  ["M6", 16.472, 4.293],
  ["M6", 16.472, 42.093],
  ["M6", 16.472, 44.793],
  ["M6", 16.472, 47.493],
  ["M6", 16.472, 50.193],
  ["M6", 16.472, 52.893],
  ["M6", 16.472, 55.593],
  ["M6", 16.472, 58.293],
  ["M6", 16.472, 6.993],
  ["M6", 16.472, 60.993],
  ["M6", 16.472, 63.693],
  ["M6", 16.472, 66.393],
  ["M6", 16.472, 69.093],
  ["M6", 16.472, 71.793],
  ["M6", 16.472, 74.493],
  ["M6", 16.472, 77.193],
  ["M6", 16.472, 79.893],
  ["M6", 16.472, 82.593],
  ["M6", 16.472, 85.293],
  ["M6", 16.472, 87.993],
  ["M6", 16.472, 9.693],
  ["M6", 16.472, 90.693],
  ["M6", 16.472, 93.393],
  ["M6", 16.472, 96.093],
  ["M6", 16.472, 98.793],
  ["M6", 167.672, 1.593],
  ["M6", 167.672, 101.493],
  ["M6", 167.672, 104.193],
  ["M6", 167.672, 106.893],
  ["M6", 167.672, 109.593],
  ["M6", 167.672, 112.293],
  ["M6", 167.672, 12.393],
  ["M6", 167.672, 15.093],
  ["M6", 167.672, 17.793],
  ["M6", 167.672, 20.493],
  ["M6", 167.672, 23.193],
  ["M6", 167.672, 25.893],
  ["M6", 167.672, 28.593],
  ["M6", 167.672, 31.293],
  ["M6", 167.672, 33.993],
  ["M6", 167.672, 36.693],
  ["M6", 167.672, 39.393],
  ["M6", 167.672, 4.293],
  ["M6", 167.672, 42.093],
  ["M6", 167.672, 44.793],
  ["M6", 167.672, 47.493],
  ["M6", 167.672, 50.193],
  ["M6", 167.672, 52.893],
  ["M6", 167.672, 55.593],
  ["M6", 167.672, 58.293],
  ["M6", 167.672, 6.993],
  ["M6", 167.672, 60.993],
  ["M6", 167.672, 63.693],
  ["M6", 167.672, 66.393],
  ["M6", 167.672, 69.093],
  ["M6", 167.672, 71.793],
  ["M6", 167.672, 74.493],
  ["M6", 167.672, 77.193],
  ["M6", 167.672, 79.893],
  ["M6", 167.672, 82.593],
  ["M6", 167.672, 85.293],
  ["M6", 167.672, 87.993],
  ["M6", 167.672, 9.693],
  ["M6", 167.672, 90.693],
  ["M6", 167.672, 93.393],
  ["M6", 167.672, 96.093],
  ["M6", 167.672, 98.793],
  ["M6", 48.872, 1.593],
  ["M6", 48.872, 101.493],
  ["M6", 48.872, 104.193],
  ["M6", 48.872, 106.893],
  ["M6", 48.872, 109.593],
  ["M6", 48.872, 112.293],
  ["M6", 48.872, 12.393],
  ["M6", 48.872, 15.093],
  ["M6", 48.872, 17.793],
  ["M6", 48.872, 20.493],
  ["M6", 48.872, 23.193],
  ["M6", 48.872, 25.893],
  ["M6", 48.872, 28.593],
  ["M6", 48.872, 31.293],
  ["M6", 48.872, 33.993],
  ["M6", 48.872, 36.693],
  ["M6", 48.872, 39.393],
  ["M6", 48.872, 4.293],
  ["M6", 48.872, 42.093],
  ["M6", 48.872, 44.793],
  ["M6", 48.872, 47.493],
  ["M6", 48.872, 50.193],
  ["M6", 48.872, 52.893],
  ["M6", 48.872, 55.593],
  ["M6", 48.872, 58.293],
  ["M6", 48.872, 6.993],
  ["M6", 48.872, 60.993],
  ["M6", 48.872, 63.693],
  ["M6", 48.872, 66.393],
  ["M6", 48.872, 69.093],
  ["M6", 48.872, 71.793],
  ["M6", 48.872, 74.493],
  ["M6", 48.872, 77.193],
  ["M6", 48.872, 79.893],
  ["M6", 48.872, 82.593],
  ["M6", 48.872, 85.293],
  ["M6", 48.872, 87.993],
  ["M6", 48.872, 9.693],
  ["M6", 48.872, 90.693],
  ["M6", 48.872, 93.393],
  ["M6", 48.872, 96.093],
  ["M6", 48.872, 98.793],
  ["M6", 5.672, 1.593],
  ["M6", 5.672, 101.493],
  ["M6", 5.672, 104.193],
  ["M6", 5.672, 106.893],
  ["M6", 5.672, 109.593],
  ["M6", 5.672, 112.293],
  ["M6", 5.672, 12.393],
  ["M6", 5.672, 15.093],
  ["M6", 5.672, 17.793],
  ["M6", 5.672, 20.493],
  ["M6", 5.672, 23.193],
  ["M6", 5.672, 25.893],
  ["M6", 5.672, 28.593],
  ["M6", 5.672, 31.293],
  ["M6", 5.672, 33.993],
  ["M6", 5.672, 36.693],
  ["M6", 5.672, 39.393],
  ["M6", 5.672, 4.293],
  ["M6", 5.672, 42.093],
  ["M6", 5.672, 44.793],
  ["M6", 5.672, 47.493],
  ["M6", 5.672, 50.193],
  ["M6", 5.672, 52.893],
  ["M6", 5.672, 55.593],
  ["M6", 5.672, 58.293],
  ["M6", 5.672, 6.993],
  ["M6", 5.672, 60.993],
  ["M6", 5.672, 63.693],
  ["M6", 5.672, 66.393],
  ["M6", 5.672, 69.093],
  ["M6", 5.672, 71.793],
  ["M6", 5.672, 74.493],
  ["M6", 5.672, 77.193],
  ["M6", 5.672, 79.893],
  ["M6", 5.672, 82.593],
  ["M6", 5.672, 85.293],
  ["M6", 5.672, 87.993],
  ["M6", 5.672, 9.693],
  ["M6", 5.672, 90.693],
  ["M6", 5.672, 93.393],
  ["M6", 5.672, 96.093],
  ["M6", 5.672, 98.793],
  ["M6", 59.672, 1.593],
  ["M6", 59.672, 101.493],
  ["M6", 59.672, 104.193],
  ["M6", 59.672, 106.893],
  ["M6", 59.672, 109.593],
  ["M6", 59.672, 112.293],
  ["M6", 59.672, 12.393],
  ["M6", 59.672, 15.093],
  ["M6", 59.672, 17.793],
  ["M6", 59.672, 20.493],
  ["M6", 59.672, 23.193],
  ["M6", 59.672, 25.893],
  ["M6", 59.672, 28.593],
  ["M6", 59.672, 31.293],
  ["M6", 59.672, 33.993],
  ["M6", 59.672, 36.693],
  ["M6", 59.672, 39.393],
  ["M6", 59.672, 4.293],
  ["M6", 59.672, 42.093],
  ["M6", 59.672, 44.793],
  ["M6", 59.672, 47.493],
  ["M6", 59.672, 50.193],
  ["M6", 59.672, 52.893],
  ["M6", 59.672, 55.593],
  ["M6", 59.672, 58.293],
  ["M6", 59.672, 6.993],
  ["M6", 59.672, 60.993],
  ["M6", 59.672, 63.693],
  ["M6", 59.672, 66.393],
  ["M6", 59.672, 69.093],
  ["M6", 59.672, 71.793],
  ["M6", 59.672, 74.493],
  ["M6", 59.672, 77.193],
  ["M6", 59.672, 79.893],
  ["M6", 59.672, 82.593],
  ["M6", 59.672, 85.293],
  ["M6", 59.672, 87.993],
  ["M6", 59.672, 9.693],
  ["M6", 59.672, 90.693],
  ["M6", 59.672, 93.393],
  ["M6", 59.672, 96.093],
  ["M6", 59.672, 98.793],
  ["M6", 70.472, 1.593],
  ["M6", 70.472, 101.493],
  ["M6", 70.472, 104.193],
  ["M6", 70.472, 106.893],
  ["M6", 70.472, 109.593],
  ["M6", 70.472, 112.293],
  ["M6", 70.472, 12.393],
  ["M6", 70.472, 15.093],
  ["M6", 70.472, 17.793],
  ["M6", 70.472, 20.493],
  ["M6", 70.472, 23.193],
  ["M6", 70.472, 25.893],
  ["M6", 70.472, 28.593],
  ["M6", 70.472, 31.293],
  ["M6", 70.472, 33.993],
  ["M6", 70.472, 36.693],
  ["M6", 70.472, 39.393],
  ["M6", 70.472, 4.293],
  ["M6", 70.472, 42.093],
  ["M6", 70.472, 44.793],
  ["M6", 70.472, 47.493],
  ["M6", 70.472, 50.193],
  ["M6", 70.472, 52.893],
  ["M6", 70.472, 55.593],
  ["M6", 70.472, 58.293],
  ["M6", 70.472, 6.993],
  ["M6", 70.472, 60.993],
  ["M6", 70.472, 63.693],
  ["M6", 70.472, 66.393],
  ["M6", 70.472, 69.093],
  ["M6", 70.472, 71.793],
  ["M6", 70.472, 74.493],
  ["M6", 70.472, 77.193],
  ["M6", 70.472, 79.893],
  ["M6", 70.472, 82.593],
  ["M6", 70.472, 85.293],
  ["M6", 70.472, 87.993],
  ["M6", 70.472, 9.693],
  ["M6", 70.472, 90.693],
  ["M6", 70.472, 93.393],
  ["M6", 70.472, 96.093],
  ["M6", 70.472, 98.793],
  ["M6", 81.272, 1.593],
  ["M6", 81.272, 101.493],
  ["M6", 81.272, 104.193],
  ["M6", 81.272, 106.893],
  ["M6", 81.272, 109.593],
  ["M6", 81.272, 112.293],
  ["M6", 81.272, 12.393],
  ["M6", 81.272, 15.093],
  ["M6", 81.272, 17.793],
  ["M6", 81.272, 20.493],
  ["M6", 81.272, 23.193],
  ["M6", 81.272, 25.893],
  ["M6", 81.272, 28.593],
  ["M6", 81.272, 31.293],
  ["M6", 81.272, 33.993],
  ["M6", 81.272, 36.693],
  ["M6", 81.272, 39.393],
  ["M6", 81.272, 4.293],
  ["M6", 81.272, 42.093],
  ["M6", 81.272, 44.793],
  ["M6", 81.272, 47.493],
  ["M6", 81.272, 50.193],
  ["M6", 81.272, 52.893],
  ["M6", 81.272, 55.593],
  ["M6", 81.272, 58.293],
  ["M6", 81.272, 6.993],
  ["M6", 81.272, 60.993],
  ["M6", 81.272, 63.693],
  ["M6", 81.272, 66.393],
  ["M6", 81.272, 69.093],
  ["M6", 81.272, 71.793],
  ["M6", 81.272, 74.493],
  ["M6", 81.272, 77.193],
  ["M6", 81.272, 79.893],
  ["M6", 81.272, 82.593],
  ["M6", 81.272, 85.293],
  ["M6", 81.272, 87.993],
  ["M6", 81.272, 9.693],
  ["M6", 81.272, 90.693],
  ["M6", 81.272, 93.393],
  ["M6", 81.272, 96.093],
  ["M6", 81.272, 98.793],
  ["M6", 92.072, 1.593],
  ["M6", 92.072, 101.493],
  ["M6", 92.072, 104.193],
  ["M6", 92.072, 106.893],
  ["M6", 92.072, 109.593],
  ["M6", 92.072, 112.293],
  ["M6", 92.072, 12.393],
  ["M6", 92.072, 15.093],
  ["M6", 92.072, 17.793],
  ["M6", 92.072, 20.493],
  ["M6", 92.072, 23.193],
  ["M6", 92.072, 25.893],
  ["M6", 92.072, 28.593],
  ["M6", 92.072, 31.293],
  ["M6", 92.072, 33.993],
  ["M6", 92.072, 36.693],
  ["M6", 92.072, 39.393],
  ["M6", 92.072, 4.293],
  ["M6", 92.072, 42.093],
  ["M6", 92.072, 44.793],
  ["M6", 92.072, 47.493],
  ["M6", 92.072, 50.193],
  ["M6", 92.072, 52.893],
  ["M6", 92.072, 55.593],
  ["M6", 92.072, 58.293],
  ["M6", 92.072, 6.993],
  ["M6", 92.072, 60.993],
  ["M6", 92.072, 63.693],
  ["M6", 92.072, 66.393],
  ["M6", 92.072, 69.093],
  ["M6", 92.072, 71.793],
  ["M6", 92.072, 74.493],
  ["M6", 92.072, 77.193],
  ["M6", 92.072, 79.893],
  ["M6", 92.072, 82.593],
  ["M6", 92.072, 85.293],
  ["M6", 92.072, 87.993],
  ["M6", 92.072, 9.693],
  ["M6", 92.072, 90.693],
  ["M6", 92.072, 93.393],
  ["M6", 92.072, 96.093],
  ["M6", 92.072, 98.793],
]
