# picture of a GDS, drawn by KLayout without a display: gds_image.py LAYOUT.gds PICTURE.png
import klayout.lay as lay, klayout.db as db, sys
view = lay.LayoutView()
view.load_layout(sys.argv[1], 0)
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[2], 1600, 1080)
print("saved")
