--- a/model/xeq_model_pkg.sv
+++ b/model/xeq_model_pkg.sv
@@ -358,6 +358,7 @@
       int   x [2][7];
       int   y [2];
       bit   call [2];
+      bit   limit [2];
       int   error;
       int   goal;
       int   sum;
@@ -397,6 +398,7 @@
           y[channel] = -8192;
           output_low++;
         end
+        limit[channel] = (y[channel] == 8191 || y[channel] == -8192);
         call[channel] = (y[channel] >= threshold[channel]);
         goal = call[channel] ? target[channel] : 0;
         error = (goal > y[channel]) ? 1 : (goal < y[channel]) ? -1 : 0;
@@ -415,7 +417,7 @@
         end
       end
 
-      append({2'b00, call[1], call[0], y[1][13:0], y[0][13:0]},
+      append({limit[1], limit[0], call[1], call[0], y[1][13:0], y[0][13:0]},
              {1'b0, row == 0 && column == 0}, row_end,
              wells_processed, row, column, subtile);
 
