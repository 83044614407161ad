// Eight forked clients take turns through a ticket lock, as tb_top's usb_claim does.
`timescale 1ns/1ps
module tb_ticket;

  int ticket_next = 0;
  int serving = 0;
  int completed = 0;

  task automatic claim();
    int ticket;
    ticket = ticket_next;
    ticket_next++;
`ifdef POLL
    while (serving != ticket) #(10);
`else
    wait (serving == ticket);
`endif
  endtask

  task automatic client(input int id);
    repeat (4) begin
      claim();
      #(100);
      serving++;
      completed++;
    end
  endtask

  initial begin
    for (int id = 0; id < 8; id++) begin
      automatic int client_id = id;
      fork
        client(client_id);
      join_none
    end
    #(100000);
    $display("tickets %0d serving %0d completed %0d of 32", ticket_next, serving, completed);
    if (completed == 32) $display("PASS all turns served");
    else $display("FAIL stalled");
    $finish;
  end

endmodule
