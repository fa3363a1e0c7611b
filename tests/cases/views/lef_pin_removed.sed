/^  PIN frame_sync$/,/^  END frame_sync$/d
